# Ray tile, scan shift mode (ps, fF)

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every register shifts: the scan enable holds its value for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ray table has a typical view only, so it gets 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads, as in the functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Ports at 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester [expr {0.40 * $period}]
set inputs [get_ports {rst_n stall pkt_read pkt_entry* beat_valid beat_second beat_data* rw_* scan_in*}]
set_input_delay {*}$outside -max $tester $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $tester [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
