# Timing repair after global routing

# The flow's own repair at this step (SKIP_INCREMENTAL_REPAIR) is replaced, because
# its hold pass kept adding and removing buffers on the write data of staging bank 1
# for over 1,000 iterations (see flow/hold_fix.tcl).
source [file join [file dirname [info script]] hold_fix.tcl]
set ::hold_fix_tag grt

# Fanout
# On run final, the 118 loads of one load-enable net of u_pb_slice sat in a box of
# 10 by 17 um, and the router gave the net 136 um of M2 to M4 with 441 vias: 340 ps
# of slew at its far pins at the slow corner, where the global routing estimate read
# 148 ps, and sign-off's limit is 320 ps. Nets of 57 to 92 loads reached 286 to
# 298 ps. So nets of more than 64 loads are split here, ahead of the timing and hold
# repairs (153 nets on run final). The limit is the flow's own: the sign-off SDC
# sets no fanout limit.
set_max_fanout 64 [current_design]

# Clock slew on global routes
# Routed leaf nets read up to 1.17 times their slew on global routing parasitics
# (run release-1.1, runs/clock-slew.rst), so a clock load still over 51 ps at the
# slow corner here gets a buffer of its own, ahead of every other repair. The tree
# step has split loads already, so this is a guard, and its count is in the log.
source [file join [file dirname [info script]] clock_split.tcl]
proc reroute_clock_split {} {
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}

global_route -start_incremental
estimate_parasitics -global_routing
split_clock_loads 51.0 grt_slew reroute_clock_split
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup repair
# On run release-1.4 the router's update of changed nets stopped setup repair with
# GRT-0228, an edge usage of 65500 against a capacity of 3300, which is a usage count
# that went below zero. The netlist is whole at that point, so the nets are routed
# again from scratch and repair goes on from where it stopped. A second stop ends the
# stage.
global_route -start_incremental
estimate_parasitics -global_routing
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose} message]} {
  puts "Setup repair stopped: $message"
  puts "Setup repair: global routing again from scratch"
  detailed_placement
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}
fix_hold 5 10.0 60.0
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The delay cells stand at their endpoints, so a weak flop that reached an endpoint
# over a long wire now drives that wire into a delay cell (2,095 pins over the slew
# limit at the slow corner on run route-row). A second repair_design after the delay
# cells was tried on run clean-gap and undid them: the worst hold slack, -10.2 ps
# before it, was -127.6 ps after it and one more round of delay cells, and the
# incremental global routing that followed was stopped after 35 minutes. It is not
# used.

# These parasitics are written for the clock-slew bar ahead of detailed routing
# (Makefile, grt), one file a corner with the same content.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# The flow wrote the guides before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
