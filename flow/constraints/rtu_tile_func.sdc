# Ray tile, functional mode (ps, fF)

# Clock
set period 888.889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional operation holds the scan enable low. The scan inputs and outputs keep their budgets below, since the
# SI pins are timed in this mode too.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ray table has a typical view only, so it gets 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
# Every input comes from a repeater or register of the band, so a BUFx4 stands for it. Outputs see a short band
# wire and one register or buffer pin, about 3 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Band inputs: the top launches them from its registers and takes 35% of the period to the pin, plus about 50 ps of
# clock-to-output at SS.
set band_inputs [get_ports {rst_n stall pkt_read pkt_entry* beat_valid beat_second beat_data* rw_*}]
set_input_delay {*}$outside -max [expr {0.35 * $period + 50}] $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs

# Frame outputs: the top's capture registers need 35% of the period after the pin.
set frame_outputs [get_ports frame_*]
set_output_delay {*}$outside -max [expr {0.35 * $period}] $frame_outputs
set_output_delay {*}$outside -min 0 $frame_outputs

# Scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
