# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift is off in this mode: scan_en low selects D at every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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

# SAMPLE STREAM ON CLK
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 355 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {in_ready out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_valid out_data[*]}]

# Chains 0 to 6 are on clk and idle in this mode. They get the sample budgets, with the same hold
# allowance between abutted sites as the ring, so that their first registers keep a hold check.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 355 $core_scan_in
set_input_delay {*}$core -min -60 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# RING ON RING_CLK
# The negative minimum is the hold allowance between abutted sites. The receiving site takes it,
# because the two sites' clock trees share nothing and the chip adds skew between them.
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set_input_delay {*}$ring -min -60 [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]

# CROSSINGS
# clk and ring_clk are asynchronous. Every path between them is a synchroniser's first stage or a
# held word that is read only after its request has passed two receiving stages. A bound of one
# core period keeps each word settled before its request can be seen, so hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 888.9
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 888.9
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# Both resets assert asynchronously into their synchronisers, which release them two edges later.
# The pin needs only a bound that keeps the release inside one core period at both stages.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 888.9
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
