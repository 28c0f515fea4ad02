set shift_period 10000

# clocks
# every domain shifts at 100 MHz, and no chain mixes clocks, so the three stay asynchronous
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ft_clk -period $shift_period [get_ports ft_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift held on
# the tester holds scan_en and test_mode high for the whole load and unload, so the scan path is the only one that shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the srams have only a typical view, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_32x46}]

source /opt/signoff/sdc.tcl

# scan chains
set core [at_mean_arrival clk]
set ft [at_mean_arrival ft_clk]
set ring [at_mean_arrival ring_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] $core_scan_out
set_input_delay {*}$ft -min 0 [get_ports {scan_in[24]}]
set_input_delay {*}$ft -max [expr {0.50 * $shift_period}] [get_ports {scan_in[24]}]
set_output_delay {*}$ft -min 0 [get_ports {scan_out[24]}]
set_output_delay {*}$ft -max [expr {0.50 * $shift_period}] [get_ports {scan_out[24]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[25]}]
set_input_delay {*}$ring -max [expr {0.50 * $shift_period}] [get_ports {scan_in[25]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[25]}]
set_output_delay {*}$ring -max [expr {0.50 * $shift_period}] [get_ports {scan_out[25]}]

# functional ports
# the tester drives and strobes them on the shift cycle, so they get the scan budget too
set core_inputs [get_ports {ing_* drn_* axi_*} -filter "direction == input"]
set core_outputs [get_ports {ing_* drn_* axi_*} -filter "direction == output"]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] $core_outputs
set_input_delay {*}$ft -min 0 [get_ports ft_in_data*]
set_input_delay {*}$ft -max [expr {0.50 * $shift_period}] [get_ports ft_in_data*]
set_output_delay {*}$ft -min 0 [get_ports ft_out_data*]
set_output_delay {*}$ft -max [expr {0.50 * $shift_period}] [get_ports ft_out_data*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring -max [expr {0.50 * $shift_period}] [get_ports ring_in_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max [expr {0.50 * $shift_period}] [get_ports ring_out_*]

# reset ports
# with test_mode high the reset ports reach the register resets directly, and they are bounded by one shift period
set_input_delay {*}$core 0 [get_ports {rst_n link_rst_n}]
set_input_delay {*}$ft 0 [get_ports ft_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n link_rst_n ft_rst_n ring_rst_n}]
# the tester holds the resets steady while it shifts, so they need no hold check
set_false_path -hold -from [get_ports {rst_n link_rst_n ft_rst_n ring_rst_n}]

# ring and core crossing
# the register handshake crosses through two-flop synchronizers, so each direction is bounded by one destination period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so hold between them is not a timing check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are asynchronous, so hold between them is not a timing check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
