# Timing repair after global routing

# The flow's own repair at this step (SKIP_INCREMENTAL_REPAIR) is replaced, because
# its hold pass kept adding and removing buffers on the write data of staging bank 1
# (wd_in[15], wd_in[53], wd_in[112]) for over 1,000 iterations at -2.8 to -10.9 ps,
# and -max_iterations does not end it. Those nets are held out of the hold pass
# here, so that it ends, and the routed database's ECO takes what is left on them.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set staging_write_data [get_nets -of_objects [get_pins -hierarchical u_cap_packer/u_staging/*/u_macro/wd_in*]]
set_dont_touch $staging_write_data
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $staging_write_data
source [file join [file dirname [info script]] keep_lvt.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The flow wrote the guides before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
