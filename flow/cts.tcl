# Clock tree settings, ahead of clock_tree_synthesis

# Clock wires
# The platform estimates clock wires at 51 ohm/um, but clock nets are routed on M4 to
# M7, which have 12 to 20 ohm/um. The tree is sized and timed with M5 instead.
set_wire_rc -clock -layer M5

# Tree cells
# LVT, as for the flops. A single BUFx12 class keeps the stage delays alike over the
# tree. The dummy loads that balance leaf nets pass no clock on and may be of any flavor.
set_cts_config \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L

# Dummy loads
# The builder's dummy loads only even out leaf loads: 1,403 cells and 0.45 mW on run
# release-1.2c. Without them the register latencies at the tree step spread over
# 147.6 ps against 148.8 ps, and the tree drew 1.3 mW less on placement estimates
# (trial tree-g).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load]

# Macro clock pins
# The builder gives macros a tree of their own, which can clock them well ahead of the
# registers they talk to. Their pins are taken off the clock here and hung on the
# register tree in flow/cts_repair.tcl. Hook scripts run inside a procedure, so the
# list is global.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 930 "Macro [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"
