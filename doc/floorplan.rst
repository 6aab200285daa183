Floorplan, power grid, scan and clock tree
==========================================

``rpe_top`` is one flat block with twenty SRAM macros. The floorplan follows the
data: capture enters on the west edge, crosses the block to the capture staging
macros and leaves to DRAM on the east edge. Playback data comes back from DRAM
on the east edge, is written into the read-ahead macros and leaves again on the
west edge. The 256x128 macros stand in one row along the south edge, read-ahead
to the west and staging to the east, and the logic that talks to them sits in
the channels their pins face and in the open area above the row.

The scripts are ``flow/floorplan.tcl`` (outline, macros and pins),
``flow/pdn.tcl`` (power grid), ``flow/scan_swap.tcl`` and
``flow/scan_stitch.tcl`` (scan), ``flow/cts.tcl`` and ``flow/cts_repair.tcl``
(clock tree). ``flow/floorplan.mk`` and ``flow/config.mk`` hand them to the flow.
``scripts/check_floorplan.py`` holds the placed database to the figures below.

Outline
-------

The outline is a rectangle of 1.4 to 1 and the core starts at 56% utilization,
counting standard cells and macros. It was sized from the synthesized netlist
of the frozen RTL (commit ec75b20, six streams) and is fixed since then:
``floorplan.tcl`` sets the die and core below and only reports the utilization
that the current netlist gives. A later RTL change moves the utilization a
little and never the outline. Flops are counted at the size of their scan
twins (SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1), because the scan
swap comes right after and the core must hold the netlist that is actually
placed. The core has a margin of 2.16 um on every side, which is eight rows and
a whole number of sites and M4 tracks.

=========================================  ==================
Macros (12 + 4 + 4)                        21,107 um2
Standard cells with scan flops (ec75b20)   11,436 um2
Core at 56%                                285.984 x 203.040 um
Die (width to height 1.4000)               290.304 x 207.360 um
Utilization at the floorplan (ec75b20)     56.04%
=========================================  ==================

The core height is rounded to whole rows (0.27 um) and the width to whole sites
(0.054 um), which is why the utilization is not exactly 56.00%. The die area,
60,197 um2, is held to the specification's limit of 60,200 um2 by sign-off, and
``scripts/check_floorplan.py`` fails on any other die.

Macro row
---------

Every fakeram has its 267 signal pins on its left edge, on M4. A macro placed MY
has them on its right edge, so an MY macro and an R0 macro face one shared
channel. The twelve 256x128 macros stand in one row along the south edge of the
core, in six such pairs, backs abutted, from the west edge of the core to the
east edge. Each channel is 14.1 um wide and 84 um tall. From west to east:

====================  =============  ================================================
Pair                  x (um)         Macros
====================  =============  ================================================
Read-ahead 0          2.2 - 49.7     group 0 and group 1 of slice 0
Read-ahead 1          49.7 - 97.3    slice 1
Read-ahead 2          97.3 - 144.9   slice 2
Read-ahead 3          144.9 - 192.4  slice 3
Staging A             192.5 - 240.0  banks 0 (MY) and 2 (R0)
Staging B             240.0 - 287.6  banks 1 (MY) and 3 (R0)
====================  =============  ================================================

Over a macro, M1 to M4 are blocked and M8 and M9 carry power, so only M6 runs
east to west there. The first full runs had the macros in six columns of two,
168 um tall, and their global routing overflowed over the columns, where the
write data, the read data and the control of the east region all had to cross
on M6 (``runs/grt-columns.rst``). With one row, the 119 um above it is open on
M2, M4 and M6 across the whole width, and the macros block only vertical wiring
from the south edge, where there is nothing to reach.

A read-ahead pair word is 512 bits in four 128-bit slices, and the bank mux
picks one of two groups of four macros. The two macros that hold the same slice
in the two groups share their write data and feed the same mux, so
``floorplan.tcl`` finds them by that connection (the net on ``wd_in[0]`` or a
common load of ``rd_out[0]``) and places them face to face. The mux and the
holding register then sit between their pins. In staging, banks 0 and 2 hold
the two halves of a beat's low slice and face each other, and banks 1 and 3
likewise.

The four 256x64 index macros stand in two mirrored pairs flush with the north
edge (83.1 um wide, 42 um tall), and the four 128x64 queue macros in two pairs
south of them (21.6 um tall), 2.16 um lower, which is the two macros' keep-outs.
Abutted, as in run ``route-row``, each index macro's read data pins on its lower
edge broke M4 spacing to the queue macro's obstruction (four router violations).
The block stands 40 um in from the east
edge, so that the DRAM port keeps the whole east edge above the macro row, and
the NVMe and AXI4-Lite pins have the north edge east of it.

Every macro lies on the manufacturing grid with its lower edge on a multiple of
0.048 um, so its M4 pins fall on M4 tracks. The macros are FIRM, so the flow's
macro placer skips them.

Channels
--------

Each channel faces two macros, 534 signal pins along 84 um. The keep-out around
every macro is 1.08 um (``MACRO_ROWS_HALO_X`` and ``_Y``), which leaves rows
11.9 um wide in a channel. The tap step cuts the rows there, and
``floorplan.tcl`` also puts a placement blockage over the same ring, because
global placement does not see row gaps. Global placement still leaves cells in
the ring, and legalization moves every one of them out, so the rule is checked
on the legalized database. Every row segment gets a tap cell at each end, well
inside the 30 um tap rule.

Pins
----

Pins are placed by ``floorplan.tcl`` from the port names, spread evenly along
their segment in bit order. West and east pins are on M4 and north pins on M5,
the layers the platform gives the pin placer. The west and east pins keep above
the macro row, because a macro's M4 obstruction reaches the core edge there.

===============================================  =======  ===================================
Ports                                            Edge     Segment
===============================================  =======  ===================================
``pb_*``                                         west     lower half above the macro row
``cap_*``                                        west     upper half
``m_axi_r*``                                     east     lowest third above the macro row
``m_axi_w*``                                     east     middle third
``m_axi_ar*``, ``m_axi_aw*``, ``m_axi_b*``       east     upper third
``s_axil_*``                                     north    east of the index block, west part
``nvme_*``                                       north    east of the index block, east part
``clk``, ``cfg_clk``, resets, scan mode/enable   north    6 um at the middle of the die
``scan_in[i]``, ``scan_out[i]``                  north    spread west of the index block
===============================================  =======  ===================================

``clk`` and ``cfg_clk`` stand side by side, so that both trees start from the
same place.

Power grid
----------

==========  ==========  ==========  ===================================================
Layer       Width (um)  Pitch (um)  Where
==========  ==========  ==========  ===================================================
M1, M2      0.018       0.54        rails on every row
M5          0.12        5.4         everywhere, with vias to the macros' M4 pins
M6          0.288       5.4         over the height of the 256x128 array, 10.8 above it
M7          0.544       5.4         over the width of the array, 10.8 elsewhere
M8          1.6         10.8        everywhere
M9          1.6 / 0.8   10.8        1.6 over the width of the array, 0.8 elsewhere
==========  ==========  ==========  ===================================================

The array spans the core's width, so no 0.8 um M9 strap remains. M8 was 0.8 um
above the array in run ``route-row``, where VDD dropped 3.29% at the queue macros
under the index block. It is now 1.6 um over the whole core, and run
``clean-band`` measured 2.22% on VDD and 2.32% on VSS.

M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and M8 to M9 vias 0.114 um,
because pdngen's default arrays break the V6 and V8 spacing rules.

Every macro has 28 VDD and 28 VSS pins on M4 that run across its full width, so
mirroring does not move them off the M5 straps. Each 128x64 queue macro has three
straps over it and 84 M4 to M5 vias per net, in MY as in R0. The two high queue
macros (``u_edf_sched`` write and read queue, both MY) have 44 write data inputs
each tied low. ``repair_tie_fanout`` puts a TIELO cell on each of these pins, half
over the macro and off the rows, where the cell's rails reach no strap, and
``check_power_grid`` failed on VDD and VSS for these 88 cells. ``pdn.tcl``
therefore hands every tie cell back to the placer before the grid is built, and
``check_power_grid`` passes on both nets of ``2_floorplan.odb``.

The drop is worst under the array. The twelve 256x128 macros draw 60 mW in about
286 x 84 um, 2.5 W/mm2, before any cell power. Fed at one point per bump on a
50 um grid, a mesh to M9 was measured on this kit at 2.7% for 1.6 W/mm2, and at
1.3% when each bump was fed over its 16 um pad. Scaled to 2.6 W/mm2 that is
about 4.2% and 2.0% against the specification's 3% per rail. So the grid is fed
over each pad, and the array gets dense M6 and M7 and the widest M8 and M9 to
spread the macros' current to more than one bump. These figures are estimates
from scaling. On the routed database of run ``route-row``, sign-off's static
analysis gave 3.29% on VDD (at the queue macros, under the then thin M8) and
passed VSS. With the wider M8 of run ``clean-band`` it gave 2.22% on VDD, at an
index macro, and 2.32% on VSS, at a staging macro.

The bumps of each rail are modelled on a 50 um grid, VSS offset from VDD by
25 um in both directions. ``scripts/check_floorplan.py --sources FILE`` writes
the feed points for the sign-off configuration: three points along every M9
strap of the bump's net under its 16 um pad, or on the nearest strap where the
pad reaches past the last one at the core edge. On the fixed outline of RTL
freeze that is 108 points for VDD and 84 for VSS.

Scan
----

``scan_swap.tcl`` runs after the floorplan and replaces every DFFHQN flop by the
LVT SDFH of the same drive, with SE on ``scan_en``. The four reset synchronizer
flops with asynchronous set stay as they are. ``scan_stitch.tcl`` runs after
global placement and builds eight chains:

* Each chain takes one eighth of the flops in x order, a vertical strip. It runs
  down the west half of its strip and up the east half, crossing 5.4 um bands
  in alternate directions, so both ends are near its pins on the north edge.
* Lengths differ by at most one flop before the synchronizer rule below, which
  can move one flop between chains.
* Within a chain the smaller clock domain comes first. Where the chain passes
  from one domain to the other, a DLLx1 lockup latch on the leaving domain's
  clock is inserted.
* A synchronizer's first stage (a flop within three gates of a flop with an
  asynchronous set or reset) is followed by its own second stage, so that it
  still feeds one flop only, and it never ends a chain.
* SDFHx1 has only QN, so each stage inverts. Flop k of a chain (from 1) holds the
  bit shifted in at ``scan_in`` inverted k - 1 times. A chain of odd length ends
  in an inverter and one of even length in a buffer, so ``scan_out[i]`` gives
  the bit taken in at ``scan_in[i]`` as many cycles earlier as the chain is long.

* Each ``scan_in[i]`` gets a BUFx4 port buffer below its pin. The flow buffers
  the ports before global placement, when the scan inputs still drove nothing,
  and run ``route-row`` had ``scan_in[5]`` reach its first flop unbuffered.

Up to run ``eco-row`` the two sort keys of the band order were applied the wrong
way round, so each chain ran in x order alone and zigzagged over the full core
height. On that run the stages measured 628 mm of flop to flop distance in all
(median 29 um, 1,125 stages over 100 um), and 1,781 of the 2,095 slow pins at
the slow corner were on flop outputs with such a wire. With the bands in place
the stitch reports 34.8 mm at global placement, at most 119.9 um for one stage
(run ``clean-band``), and the slew repair after placement added 50 buffers
where it had added about 2,000.

The chains of global placement are a first cut. Once the tree is built,
``flow/scan_order.tcl`` (sourced by ``cts_repair.tcl`` ahead of hold repair)
takes every SI connection off and stitches the chains again in the order in
which a walk of the tree meets the flops. The walk starts at ``cfg_clk`` and
then goes down ``clk``. On each net it takes the flops first, nearest first from
the last flop taken, and then the branches below the net, again nearest first,
through buffers and through the clock gates. The walk's order is cut into eight
equal shares, and the rules above for lockup latches, synchronizers and the
chain ends still hold. The port buffers and end drivers stay, and a lockup latch
or buffer that fed only SI pins is removed.

Chain neighbours then share their leaf net where they can. On release 1.2 the
chains of global placement crossed leaves on 12,455 of their 18,529 links, and
84% of the block's hold delay cells sat on scan inputs. In tree order 16,714
links share a leaf, 692 share a gated tree, 1,023 share the free tree and 99
pass between trees (trial ``tree-a``). The flop to flop distance grows from
39.9 to 51.6 mm, since a leaf's flops are taken nearest first.

The two flops of a link on one leaf net share every stage of the tree, so the
tree step repairs hold on those SI pins to the 10 ps margin of the global-route
step rather than its own 15 ps (see Clock tree).

The chain order is written to ``scan_chains.txt`` in the flow's results folder,
one line per flop, for the shift simulation. The tree step writes it again, and
that file is the one that goes with the final netlist.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` drives about 18,700 pins: the SE pin of every scan flop and the test
enable of every clock gate. In shift it has 3 ns from the port to those pins
(5 ns less its 2 ns input delay). Placement repair buffers the net for slew and
fanout alone. On run ``layout-1.4`` that put 412 buffers in 25 levels below the
port buffer after placement and more than 40 levels in the final netlist, and
sign-off read -1,282.9 ps for shift setup at SS.

``flow/scan_enable_tree.tcl`` (sourced at the end of ``cts.tcl``) takes the
placement buffers out and builds the tree again. The pins are split by median
cuts across the longer side of their bounding box into groups of at most 48,
each group gets a BUFx4 at its centre, and each two to four nodes get a BUFx12
at theirs, up to the port buffer. A buffer that would land on a macro is moved
to the nearest edge of the macro's 2 um halo. On the placed database of
``layout-1.4`` this gives 853 buffers in six levels below the port buffer
instead of 412 in 25, and about 0.5 ns from the port buffer to the last pin on
placement estimates. Hold repair later pads the tree, because the enable
starts at the port with no delay and must reach each pin after the clock.

Clock tree
----------

``flow/cts.tcl`` sets up the tree step and ``flow/cts_repair.tcl`` finishes the
tree before timing repair. The tree is built from LVT BUFx12 only, with clock
wires estimated as M5 (19 ohm/um) instead of the platform's 51 ohm/um, since
clock nets are routed on M4 to M7. The builder's dummy loads, which only even
out leaf loads, are left out (``-dont_use_dummy_load``). On release 1.2 they were
1,403 cells and 0.45 mW, and without them the spread of register latencies at
the tree step was 147.6 ps against 148.8 ps (trial ``tree-g``).

A register placed far from the rest of its gated branch would be reached through
splitter buffers in series. Before the tree is built, each group of registers more
than 80 um from the median of its clock gate's registers (within 30 um of one
another) is moved to a copy of the gate placed at the group's centre, on the same
clock, enable and test-enable nets. On the placed database of run
``release-1.2c`` these are the seven ``stop_target`` registers of each capture
stream's context gate, the ``stopping`` register of each ring gate and two groups
of ``region_base`` registers of the read-ahead engine: 14 copies with 61 registers.
With them the register latencies at the tree step spread over 92.4 ps against
147.6 ps at SS (trial ``tree-h``). Run ``release-1.3`` made the same 14 copies,
and sign-off's clock skew fell from 168.1 ps on release 1.2 to 94.0 ps.

The tree builder would put the twenty macros on a tree of their own. Their clock
pins are therefore disconnected before the tree is built, and afterwards each
macro gets a BUFx12 of its own, driven from the same net as the leaf buffer of
the ungated ``clk`` tree nearest to its pin. A fakeram clock pin is 25 fF, so it
is never put directly on a leaf net.

The per-stream clock gates (68 ICGx1 in the current netlist) are sinks of the
``clk`` tree, and the tree builder balances the branches below them against the
free registers by adding delay buffers. ``cfg_clk`` has about a hundred
registers, so its own tree is much shorter than the ``clk`` tree. Every path
between the two clocks is timed, so ``cts_repair.tcl`` adds BUFx4 stages at the
``cfg_clk`` root until its mean register latency is within half a stage of the
``clk`` mean at the slow corner.

The capture packer's per-stream context trees are the hard part of the clock.
Each stream's 170 context registers are spread over about 160 by 50 um around
the field of scheduler-queue and index macros, and the tree builder does not
cluster nets of that size, so it builds an H-tree straight onto the registers,
with leaf drivers at the edge of the macro field and leaf wires in the
channels on M2 to M4. The estimator also takes every net behind a clock gate
for a signal net. On run ``release-1.1`` such leaves routed up to 1.52 times
the slew that the tree step had estimated, and 1.17 times the global-route
figure (``runs/clock-slew.rst``). ``flow/clock_split.tcl`` therefore moves
every group of clock loads over 40 ps at SS behind a BUFx12 of its own near the
group, on placement parasitics at the tree step and again over 51 ps on global
routes. ``make grt`` then writes the global-route parasitics and lets detailed
routing start only when every register, clock-gate and macro clock pin reads
51 ps or less at TT on them, which leaves room for the factor of 1.17 under
sign-off's 60 ps.

``scripts/clock_report.tcl`` runs at the end of the tree step and gives the
latency of every clock at its registers (free, gated, at the ports) and at the
macros. It also lists the slew at every clock tree pin once the SDC sets a
clock-path slew limit, which it does not. At the end of the tree step of run
``place-row`` (timing repair included, estimated parasitics), it gave (ps, slow
corner, late):

==========================  =======  ======  ======  ======
Sinks                       Count    Min     Mean    Max
==========================  =======  ======  ======  ======
``clk`` free registers      10,495   414.6   429.2   467.1
``clk`` gated registers     6,194    352.8   413.6   478.4
``clk`` port registers      2,227    367.0   430.7   456.1
Macros                      20       430.2   446.0   467.2
``cfg_clk`` registers       95       426.4   434.9   450.1
==========================  =======  ======  ======  ======

The ``cfg_clk`` root took 11 BUFx4 stages, which moved its mean from 151.4 to
434.7 ps against 423.4 ps for ``clk``. The port registers lie from -56.4 to
+32.7 ps of the mean of all ``clk`` registers, inside the 62.5 ps that 5% of the
period allows.

Timing repair at the end of the tree step works to margins of 10 ps for setup
and 15 ps for hold, which allow for routing. The SI pin of a scan link whose two
flops sit on one leaf net is repaired to 10 ps instead, the margin of the
global-route step. Launch and capture of such a link share every stage down to
the leaf net and the link is a wire of a few microns, so its estimate stands
close to the routed figure. On trial ``tree-a`` these links had 11.6 ps of hold
slack at FF at the least, yet 4,288 of the 16,714 were under 15 ps and took a
delay cell each. During the 15 ps repair their SI hold checks are disabled, and
a hold pass at 10 ps follows with every check in place.

Note that balancing the gated branches at the registers puts the clock gates
themselves well ahead of the registers that drive their enables. Those enable
paths are the worst setup paths after the tree, and repair closes them by
sizing.

Repair and ECO
--------------

After global routing, ``flow/grt_repair.tcl`` repairs slew and capacitance
(``repair_design``, 20% and 10% inside Liberty's limits), then setup, then hold
with bounded rounds of HB2xp67 delay cells on the short endpoints
(``flow/hold_fix.tcl``), since ``repair_timing``'s hold pass did not end on the
staging write data. Each delay cell stands at its endpoint, so a weak flop that
reached the endpoint over a long wire now drives that wire into the delay cell:
on run ``route-row`` that left 2,095 pins over the slew limit at the slow corner.
A second ``repair_design`` after the delay cells was tried on run ``clean-gap``
and undid them: the worst hold slack went from -10.2 ps before it to -127.6 ps
after it and one more round of delay cells, and the incremental global routing
that followed was stopped after 35 minutes. Most of those long wires were scan
stages of the misordered chains (see Scan). With the chains in bands, run
``clean-band`` needed 120 delay cells instead of 1,740, and 3 pins were left
over the limit after routing.

The routed database is measured and repaired twice more ahead of the final
report, by the slew ECO and then the timing ECO, each in sessions of its own
(``flow/eco_slew.tcl`` and ``flow/eco.tcl``, run by ``make finish``). Extraction
drops the detailed router's patches from the database it runs on, so the session
writes a copy and extracts it in another session (``flow/eco_extract.tcl``). On
run ``route-row`` the earlier hook extracted the database that the final report
then wrote, and every patch was lost: 16,579 corner-spacing and 33,432 minimum-area
markers in the routing check, 29,648 V1 enclosure markers in DRC and 16 M2 wires
missing from the GDS.

The ECO repairs setup and hold by flavor swaps only: for hold, a walk back from
each short endpoint that moves combinational cells one flavor slower where their
setup slack allows, then ``repair_timing`` with the Vt swap as its only move and a
5 ps margin for setup. The driver of each net still over the slew limit at the
slow corner then moves one flavor faster, twice at most, unless its output would
miss the hold margin (run ``eco-band``: 2 drivers, 0 pins left). Flops, latches,
clock gates, ties and delay cells are not
swapped, and every new flavor must be approved and off the dont-use list. A twin
of another flavor has the same footprint and pins, so no wire changes, and the
session fails if any cell was added, removed or resized. A swap marks the cell's
nets for the global router, which then takes their wires off, so the timing
session writes no database: it lists the swaps, and ``flow/eco_apply.tcl``
applies them to the routed database in a session with no timer and no router
state, and fails if a net of a swapped cell lost its wire.

A few nets stay over the slew limit after routing because of their wire, and no
flavor mends them. On run ``release-1.4`` the worst was an SLVT ``OAI211xp5``
driving 23 um of wire at 373.8 ps, and the far loads of a 55-load BUFx8 net read
323.8 ps at FF. The slew ECO runs first. It reads both corners on extracted
parasitics with a target of 300 ps and plans one buffer for each net over it
(output ports are left, since their slew comes from the SDC's load). Where the
driver's own output is over, the buffer stands beside the driver and takes every
load. Otherwise it stands at the center of the far loads and takes every load at
least as far from the driver as the nearest pin over the target. A session with
no timer (``flow/eco_slew_route.tcl``) then places the buffers with every other
cell locked and routes the changed nets. The detailed router's first pass over a
routed block reroutes every net and grew past 40 GB at a fifth of the die on run
``eco-row``, which this machine cannot hold. So every other signal net is held:
its wire and guides come off and its shapes stand in special wires, which the
router keeps. Nets with a wire on M1 to M3 over a buffer's cell are routed again
too, and the database's stored access points are cleared, which avoided a short
and a crash of the router's writer (run ``eco-slew``). Afterwards each held net
takes its wire back. On run ``eco-slew`` 11 buffers and 261 nets routed clean in
31 minutes at 18.2 GB, and the pins over 300 ps went from 40 to 1 at SS and from
19 to 0 at FF. The sharper slews took 1.4 ps of hold slack there, so the timing
ECO follows the slew ECO.

Checks
------

``scripts/check_floorplan.py`` reads the placed database and the flow's settings
(through ``make print-VAR`` on ``flow/config.mk``). It fails on:

* an outline that is not 1.4 to 1, or a utilization more than 2 points from 56%,
* a macro of the wrong count, orientation other than R0 or MY, off the
  manufacturing grid, off the M4 track grid, outside the core, not fixed or
  overlapping another,
* a row inside a macro keep-out, a keep-out under 1 um, a cell centred in a
  keep-out, or a placement that is not legal yet (the check is meant for
  ``3_place.odb``),
* a port on the wrong edge or layer, or a port with no side,
* a signal on M8 or M9, a signal layer above M7, or VDD or VSS without straps on
  M8 and M9,
* a chain that is broken, branches, ends on the wrong port or on a synchronizer's
  first stage, inverts, changes clock domain without a lockup latch, a scan flop
  on no chain, a plain flop left, or chain lengths more than 5% apart.

A check that cannot read its database or settings fails. The bad inputs in
``tests/cases/`` must make it fail, and the ``ci`` target runs them on the placed
database. ``floorplan_bad_settings.txt`` raises the top signal layer to M9 and
drops the x keep-out. ``floorplan_bad_edit.py`` turns a macro to R180, gives a
capture pin a shape on the south edge, cuts chain 3 and moves a cell into a macro
keep-out.
