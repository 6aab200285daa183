# rpe_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# Shift runs both clocks at 5 ns with their rising edges together.
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set cfg_clk_period $clk_period
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# scan_mode bypasses the reset synchronizers for the whole test.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, so that its setup and hold are timed at 5 ns from the port
# to the scan enable of every scan flop and the test enable of every clock gate,
# between the last shift edge and the capture edge and back.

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
# With scan_mode at 1, rst_n drives the clk domain reset directly. It is held steady
# during shift, and its assertion is bounded to one shift period from the port.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is held steady through shift and capture, so a change of it is never
# captured in test.
set_false_path -hold -from [get_ports rst_n]

# With scan_mode at 1, cfg_rst_n drives the cfg_clk domain reset directly. It is held
# steady during shift, and its assertion is bounded to one shift period from the port.
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n is held steady through shift and capture, so a change of it is never
# captured in test.
set_false_path -hold -from [get_ports cfg_rst_n]
