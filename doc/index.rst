Missouri-RPE
============

Missouri-RPE is the record and playback engine of the radar recorder chip,
closed flat on ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_model
   floorplan
   design_review
