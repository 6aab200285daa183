Slew ECO trial on the routed database of release-1.4
=====================================================

Sign-off of run ``release-1.4`` failed on data slew alone: 4 pins over 320 ps
at SS and 14 at FF. The worst is a wire, not a weak flavor. The SLVT
``OAI211xp5`` ``u_idx_search/_13641_`` drives 23 um of wire (12.3 fF) into
``u_idx_search/place15875/A`` at 373.8 ps, and the BUFx8 ``u_ra_engine/place14157``
drives 55 loads over 24 fF of wire, whose far loads read 323.8 ps at FF. Swapping
the BUFx8 to SLVT in a timer session took the worst FF pin to 321.6 ps only, so
buffers and new routing were needed. Run ``eco-slew`` tried the ECO stage on a
copy of the routed and swapped database (``6_1_fill.odb`` after the timing ECO)
in a work folder of its own, with ``NUM_CORES=8`` and the first versions of
``flow/eco_slew.tcl`` and ``flow/eco_slew_route.tcl``.

Plan
----

The timer session extracted the database and read both corners with a target of
300 ps. It found 43 pins over it at SS and 19 at FF. Three were output ports
(``scan_out[4]`` at 403.5 ps, ``scan_out[1]``, ``scan_out[5]``), whose slew comes
from the SDC's load, and sign-off counts instance pins only, so they were left.
The rest lay on 11 nets, which got one buffer each::

  ECO slew: u_idx_search/_07094_, driver u_idx_search/_13641_/Y (373.0 ps), 1 of 1 loads to a BUFx6f_ASAP7_75t_L at (185.98, 167.25) um
  ECO slew: u_idx_search/net20211, driver u_idx_search/wire20215/Y (321.3 ps), 1 of 1 loads to a BUFx6f_ASAP7_75t_L at (183.62, 178.06) um
  ECO slew: u_ra_engine/net14153, driver u_ra_engine/place14157/Y (83.2 ps), 30 of 55 loads to a BUFx12f_ASAP7_75t_L at (162.75, 122.80) um

The flow's extraction read the same worst slews as sign-off (373.75 ps at SS,
323.77 ps at FF).

Routing
-------

=====  ==========================================  =============================================
Try    Routing session                             Outcome
=====  ==========================================  =============================================
1      Changed nets' wires destroyed, plain        First pass at 18.5 GB at 10% of the die and
       ``detailed_route``                          24 GB a minute later, stopped
2      Every other signal net held as special      ``[ERROR DRT-0218] Guide is not connected to
       wires                                       design`` on the held nets
3      Held nets' guides cleared as well           46 violations after the first pass, 1 left
                                                   (M2 short between ``eco_slew_net_0`` and
                                                   ``u_idx_search/net25920`` at the buffer), then
                                                   signal 11 in ``dbITerm::setAccessPoint``
4      Nets on M1 to M3 over a buffer's cell       0 violations, 31 minutes, 18.2 GB peak
       routed again, stored access points cleared
=====  ==========================================  =============================================

The first pass over the routed block reroutes every net, so try 1 was heading
for the memory that stopped the ECO of run ``eco-row``. Tries 2 to 4 take each
held net's wire and guides off and put its shapes in special wires, which the
router keeps: 110,917 nets and 2,128,263 shapes in try 2. In try 4 the 239 nets
with a wire or via on M1 to M3 within 0.2 um of a buffer's cell were routed
again with the 22 changed nets, 110,678 nets were held, and the router's pin
access (6.5 minutes) and detailed routing (22.5 minutes) ended with::

  [INFO DRT-0199]   Number of violations = 1101.
  [INFO DRT-0199]   Number of violations = 198.
  [INFO DRT-0199]   Number of violations = 88.
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 0.
  eco_slew_route: 11 buffers placed and routed

The buffers moved at most 1.1 um in legalization.

Result
------

A report-only session on the result read:

==================================  ===========  =========
Figure                              Before       After
==================================  ===========  =========
Setup WNS at SS                     +10.0 ps     +11.4 ps
Hold WNS at FF                      +0.2 ps      -1.2 ps
Instance pins over 300 ps at SS     40           1
Instance pins over 300 ps at FF     19           0
==================================  ===========  =========

The hold miss is at ``u_idx_search/g_bank[0].u_sram/u_macro/wd_in[27]``, the
endpoint that had +0.2 ps before. The pin left at SS is the input of the
buffer ``eco_slew_4`` at 314.8 ps: the flop ``u_ra_buffer/br_data[381]`` drove
one far load, and the buffer stands at that load, so the flop still drives the
wire. It is inside the limit but over the target.

Hence the flow runs the slew ECO first, on the routed database, and the timing
ECO (``flow/eco.tcl``) after it, so that the flavor swaps repair the hold slack
that the buffers take. The release run ``release-1.4b`` runs them in that order.
