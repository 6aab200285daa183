Missouri-RPE
============

Missouri-RPE is the record and playback engine of the radar recorder chip,
implemented flat on ASAP7 at 800 MHz with six capture and six playback
streams by default.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_model
   floorplan
   design_review
