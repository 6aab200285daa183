# Timing repair after global routing

# The flow's own repair at this step (SKIP_INCREMENTAL_REPAIR) is replaced, because
# its hold pass has no limit: on the staging macros' write data it kept adding and
# removing buffers for over 1,000 iterations at -4.6 to -10.9 ps. Hold repair here
# stops after 400 iterations, and what is left goes to the routed database's ECO.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 400 -verbose
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The flow wrote the guides before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
