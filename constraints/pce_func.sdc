set core_period 909
set ft_period 1000
set ring_period 5000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ft_clk -period $ft_period [get_ports ft_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
# 3 % of each period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $ft_period) / 10.0}] [get_clocks ft_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $ring_period) / 10.0}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls off
# scan_en and test_mode are held by the tester, so functional timing sees them as constants.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# ingress, west
set core [at_mean_arrival clk]
set ingress_inputs [get_ports ing_* -filter "direction == input"]
set ingress_outputs [get_ports ing_* -filter "direction == output"]
set_input_delay {*}$core -min 0 $ingress_inputs
set_input_delay {*}$core -max [expr {ceil(0.40 * $core_period)}] $ingress_inputs
set_output_delay {*}$core -min 0 $ingress_outputs
set_output_delay {*}$core -max [expr {ceil(0.40 * $core_period)}] $ingress_outputs

# drain, east
set drain_inputs [get_ports drn_* -filter "direction == input"]
set drain_outputs [get_ports drn_* -filter "direction == output"]
set_input_delay {*}$core -min 0 $drain_inputs
set_input_delay {*}$core -max [expr {ceil(0.45 * $core_period)}] $drain_inputs
set_output_delay {*}$core -min 0 $drain_outputs
set_output_delay {*}$core -max [expr {ceil(0.45 * $core_period)}] $drain_outputs

# dram port, south
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -min 0 $axi_inputs
set_input_delay {*}$core -max [expr {ceil(0.55 * $core_period)}] $axi_inputs
set_output_delay {*}$core -min 0 $axi_outputs
set_output_delay {*}$core -max [expr {ceil(0.55 * $core_period)}] $axi_outputs

# feed-through
set ft [at_mean_arrival ft_clk]
set_input_delay {*}$ft -min 0 [get_ports ft_in_data*]
set_input_delay {*}$ft -max 450 [get_ports ft_in_data*]
set_output_delay {*}$ft -min 0 [get_ports ft_out_data*]
set_output_delay {*}$ft -max 450 [get_ports ft_out_data*]

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring -max 2500 [get_ports ring_in_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring -max 2500 [get_ports ring_out_*]

# scan chains
# the chains are idle in this mode, so their ports get the shift budget against each chain's own clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max [expr {ceil(0.50 * $core_period)}] $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max [expr {ceil(0.50 * $core_period)}] $core_scan_out
set_input_delay {*}$ft -min 0 [get_ports {scan_in[24]}]
set_input_delay {*}$ft -max [expr {ceil(0.50 * $ft_period)}] [get_ports {scan_in[24]}]
set_output_delay {*}$ft -min 0 [get_ports {scan_out[24]}]
set_output_delay {*}$ft -max [expr {ceil(0.50 * $ft_period)}] [get_ports {scan_out[24]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[25]}]
set_input_delay {*}$ring -max [expr {ceil(0.50 * $ring_period)}] [get_ports {scan_in[25]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[25]}]
set_output_delay {*}$ring -max [expr {ceil(0.50 * $ring_period)}] [get_ports {scan_out[25]}]

# reset ports
set_input_delay {*}$core 0 [get_ports {rst_n link_rst_n}]
set_input_delay {*}$ft 0 [get_ports ft_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# each reset is asynchronous at its port and enters through its own two-flop synchronizer, so the port is bounded by one period of the clock it resets
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n link_rst_n}]
# hold on an asynchronous reset port means nothing; the synchronizer resolves it
set_false_path -hold -from [get_ports {rst_n link_rst_n}]
# bounded by one feed-through period, as above
set_max_delay $ft_period -ignore_clock_latency -from [get_ports ft_rst_n]
# hold on an asynchronous reset port means nothing; the synchronizer resolves it
set_false_path -hold -from [get_ports ft_rst_n]
# bounded by one ring period, as above
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# hold on an asynchronous reset port means nothing; the synchronizer resolves it
set_false_path -hold -from [get_ports ring_rst_n]

# ring and core crossing
# the register handshake crosses through two-flop synchronizers with its address and data held while req is high, so each direction is bounded by one destination period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so hold between them is not a timing check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks are asynchronous, so hold between them is not a timing check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
