# Muscovite-RTU top, functional mode (ps, fF)

# Clocks
set period 888.889
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Functional operation holds the scan enable low. The scan inputs and outputs keep their budgets below, since the
# SI pins are timed in this mode too.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The node cache and stack macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Drivers and loads
# A neighbour's output buffer drives each input, and each output sees that neighbour's input buffer behind about
# 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# L1 fill
set l1_inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data*}]
set l1_outputs [get_ports {l1_req_valid l1_req_addr* l1_rsp_ready}]
set_input_delay {*}$compute -max 578 $l1_inputs
set_input_delay {*}$compute -min 0 $l1_inputs
set_output_delay {*}$compute -max 578 $l1_outputs
set_output_delay {*}$compute -min 0 $l1_outputs

# Ray dispatch, done and t_max update
set ray_inputs [get_ports {disp_valid disp_data* done_ready tmax_valid tmax_data*}]
set ray_outputs [get_ports {disp_ready done_valid done_data* tmax_ready}]
set_input_delay {*}$compute -max 400 $ray_inputs
set_input_delay {*}$compute -min 0 $ray_inputs
set_output_delay {*}$compute -max 400 $ray_outputs
set_output_delay {*}$compute -min 0 $ray_outputs

# Leaf out
set leaf_inputs [get_ports leaf_ready]
set leaf_outputs [get_ports {leaf_valid leaf_data*}]
set_input_delay {*}$compute -max 356 $leaf_inputs
set_input_delay {*}$compute -min 0 $leaf_inputs
set_output_delay {*}$compute -max 356 $leaf_outputs
set_output_delay {*}$compute -min 0 $leaf_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan: chain 15 holds the fabric registers, the others the compute registers
set scan_compute [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_in\[$chain\]" }]
set scan_compute [concat [get_ports scan_en] $scan_compute]
set_input_delay {*}$compute -max 400 $scan_compute
set_input_delay {*}$compute -min 0 $scan_compute
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set scan_out_compute [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { get_ports "scan_out\[$chain\]" }]
set_output_delay {*}$compute -max 400 $scan_out_compute
set_output_delay {*}$compute -min 0 $scan_out_compute
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and hclk
# The settings and status handshakes hold their data until the far side has acknowledged through two synchronizer
# stages, so a crossing needs only its wire and logic bounded to one compute period, and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the settings that travel from the fabric side to the compute side.
set_max_delay $period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# A held value cannot race the capturing edge, so hold is not checked from clk to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Nor from hclk to clk, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets
# rst_n and hresetn are asynchronous and reach only the clear pins of their reset synchronizers, which release on
# their own clock. The wire to those pins is bounded to one compute period.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]
