Slew step in the ECO on the clean-band routing
==============================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` run again in the tree of
run ``clean-band`` after it was brought to commit 3cb5260. That commit adds a
slew step to the timing ECO (``flow/eco.tcl``) and updates ``signoff/pending``.
The stage stamps hash their inputs' content, so synthesis to routing were kept
and only the finish stage, the views, the sign-off command and the own checks
were redone. It took 55 minutes (3,276 s) and exited with status 0, every own
check passing, the lockstep simulation among them (14,960 cycles, 12,566,400
output bits, no difference).

The three pins over the slew limit at SS on ``clean-band`` were on two nets of
``u_edf_sched``, each driven over about 41 um by an RVT gate. The ECO now moves
the driver of every net over the limit one flavor faster, twice at most, and
moves it back if its output would then miss the 2 ps hold margin::

    ECO: routed setup WNS 10.2 ps, hold WNS -3.7 ps
    ECO: 3 pins over the slew limit at the slow corner
    ECO: 5 cells one flavor slower for hold, 0 endpoints still short of 2.0 ps
    ECO: 2 drivers one flavor faster for slew, 0 pins still over the limit
    ECO: 7 cells changed flavor; setup WNS 10.2 ps, hold WNS 2.0 ps

The sign-off verdict::

    SIGNOFF OPEN rpe_top (not signed off): 26 passed; open: rtl, clocks;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  =================  =================
Item                ``clean-band``     ``eco-band``
==================  =================  =================
electrical          3 pins over at SS  0 pins over (worst 312.3 ps
                                       against 320 ps)
setup, SS           +10.1 ps           +10.1 ps
hold, FF            +2.0 ps            +2.0 ps
routing, ir         pass (stale rows)  pass
clocks              4 pins at 105 ps   unchanged
rtl                 open               open (``tool:`` row)
==================  =================  =================

Every other figure is that of ``signoff-clean-band.rst``: 767,698 um of wire,
0 router violations, 0 DRC markers judged, VDD 2.22% and VSS 2.32%, 159.4 mW,
port registers within 43.7 ps of the clk mean.

Open after this run:

* clocks: four clock pins reach 105.3 ps of slew at TT against 60 ps. The
  register ``u_cap_packer/g_stream[3].stopping`` is placed 100 um from the
  leaf buffer of stream 3's gated ring clock, which drives it and eight
  registers near the buffer. The tree step needs to give such a register a
  buffer or a clock gate of its own. Flavor swaps cannot fix this wire.
* rtl: the check's pairing, as described in ``signoff-clean-band.rst``. The
  lockstep simulation stands in.
