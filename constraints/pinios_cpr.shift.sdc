# CLOCKS
# Both clock pins carry the tester's shift clock in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift: scan_en high selects SI at every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so its delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# PORTS ON CLK
# Every port gets half the shift period each way. Chains 0 to 6 are on clk.
set core [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_data[*] scan_en}]
set core_outputs [get_ports {in_ready out_valid out_data[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# The negative minimum is the hold allowance between abutted sites. The receiving site takes it,
# because the two sites' clock trees share nothing and the chip adds skew between them.
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min -60 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# PORTS ON RING_CLK
# Chain 7 is on ring_clk. Its input takes the same hold allowance as the other chains.
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min -60 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]

# CROSSINGS
# No chain crosses between the clocks, so the only paths between them are the functional crossings,
# which keep the bound of the functional mode and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 888.9
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 888.9
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# Both resets assert asynchronously into their synchronisers, which release them two edges later.
# The pin needs only a bound that keeps the release inside one core period at both stages.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 888.9
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
