# Timing repair after global routing

# The flow's own repair at this step (SKIP_INCREMENTAL_REPAIR) is replaced, because
# its hold pass kept adding and removing buffers on the write data of staging bank 1
# for over 1,000 iterations (see flow/hold_fix.tcl).
source [file join [file dirname [info script]] hold_fix.tcl]
set ::hold_fix_tag grt

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
fix_hold 5 10.0 60.0
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Slew after the delay cells
# Each delay cell stands at its endpoint, so a weak flop that reached the endpoint over
# 60 to 120 um now drives that wire into the delay cell. On run route-row, 2,095 pins
# were then over the slew limit at the slow corner. repair_design buffers those wires,
# which only adds delay ahead of the delay cells, and one more hold round follows.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
set ::hold_fix_tag grt2
fix_hold 2 10.0 60.0
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The flow wrote the guides before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
