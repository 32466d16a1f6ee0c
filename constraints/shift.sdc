# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# shift mode
# test_mode high puts the sample and AHB trees on core_clk through the clock muxes and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that both shift and capture are timed; in capture one core_clk edge clocks all three
# trees, and the paths between them carry no exception here

# boundary conditions
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_arrival -max [expr {0.25 * 40.0}] $inputs
set_input_delay {*}$core_arrival -min 0.0 $inputs
set_output_delay {*}$core_arrival -max [expr {0.25 * 40.0}] [all_outputs]
set_output_delay {*}$core_arrival -min 0.0 [all_outputs]
