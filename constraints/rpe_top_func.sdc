# rpe_top functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
set clk_period 1250
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk is clk divided by two in the chip clock controller, so it is given as a
# second clock with the same rising edges at the ports. The two clocks stay related
# and every path between them is timed.
set cfg_clk_period [expr {2 * $clk_period}]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# Scan is off in functional use.
set_case_analysis 0 [get_ports scan_mode]

# The flow sets RPE_SCAN_EN_FREE and leaves scan_en free, so that repair also fixes
# hold on the shift paths.
if {![info exists ::env(RPE_SCAN_EN_FREE)]} {
  # Shift is off in functional use.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en only toggles in shift mode, where sign-off gives it 3 ns from the port
  # to every SE pin (5 ns less its 2 ns input delay). The flow has no shift view, so
  # its setup is held to 2.5 ns here instead of 0.75 ns, which keeps the enable tree
  # shallow without building it for 1.25 ns. Hold stays as in shift, for repair.
  # Sign-off never takes this branch.
  set_max_delay 3000 -from [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have a typical view only, so their delays get 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets on clk
set outside [at_mean_arrival clk]

set capture_in [get_ports -filter "direction == input" cap_*]
set capture_out [get_ports -filter "direction == output" cap_*]
set_input_delay {*}$outside -max 500 $capture_in
set_input_delay {*}$outside -min 0 $capture_in
set_output_delay {*}$outside -max 500 $capture_out
set_output_delay {*}$outside -min 0 $capture_out

set playback_in [get_ports -filter "direction == input" pb_*]
set playback_out [get_ports -filter "direction == output" pb_*]
set_input_delay {*}$outside -max 560 $playback_in
set_input_delay {*}$outside -min 0 $playback_in
set_output_delay {*}$outside -max 560 $playback_out
set_output_delay {*}$outside -min 0 $playback_out

set dram_in [get_ports -filter "direction == input" m_axi_*]
set dram_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 680 $dram_in
set_input_delay {*}$outside -min 0 $dram_in
set_output_delay {*}$outside -max 680 $dram_out
set_output_delay {*}$outside -min 0 $dram_out

set nvme_in [get_ports -filter "direction == input" nvme_*]
set nvme_out [get_ports -filter "direction == output" nvme_*]
set_input_delay {*}$outside -max 625 $nvme_in
set_input_delay {*}$outside -min 0 $nvme_in
set_output_delay {*}$outside -max 625 $nvme_out
set_output_delay {*}$outside -min 0 $nvme_out

set scan_budget [expr {0.4 * $clk_period}]
set scan_in [get_ports {scan_in[*] scan_en scan_mode}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0 $scan_out

# Port budgets on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]

set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_outside -max 1250 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set_output_delay {*}$cfg_outside -max 1250 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# Asynchronous resets
# rst_n reaches only the asynchronous stages of the clk reset synchronizer, so its
# assertion is bounded to one clk period from the port.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Release of the clk reset comes from the synchronizer on a clk edge, never from the port.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n reaches only the asynchronous stages of the cfg_clk reset synchronizer, so
# its assertion is bounded to one cfg_clk period from the port.
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# Release of the cfg_clk reset comes from the synchronizer on a cfg_clk edge.
set_false_path -hold -from [get_ports cfg_rst_n]
