# Muscovite-RTU top, scan shift mode (ps, fF)

# Clocks: the tester drives both at 10 ns
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Every register but the reset synchronizers shifts: the scan enable holds its value for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The node cache and stack macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Drivers and loads, as in the functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports at 40% of the shift period, on the clock of their own side
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set tester [expr {0.40 * $period}]
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[15]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* scan_out[15]}]
set scan_compute_in [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_in\[$chain\]" }]
set scan_compute_out [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_out\[$chain\]" }]
set compute_inputs [concat [get_ports {disp_valid disp_data* done_ready tmax_valid tmax_data* leaf_ready}] \
  [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data*}] $scan_compute_in]
set compute_outputs [concat [get_ports {disp_ready done_valid done_data* tmax_ready leaf_valid leaf_data*}] \
  [get_ports {l1_req_valid l1_req_addr* l1_rsp_ready}] $scan_compute_out]
set_input_delay {*}$fabric -max $tester $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $tester $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_input_delay {*}$compute -max $tester $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max $tester $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# Crossings between clk and hclk
# The handshakes hold their data across the crossing, so only the wire and logic delay is bounded, as in the
# functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side to the compute side.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# A held value cannot race the capturing edge, so hold is not checked from clk to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Nor from hclk to clk, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets
# rst_n and hresetn stay asynchronous in this mode too, so they get no input delay on either clock: their wire to
# the synchronizers' clear pins is bounded, as in the functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]
