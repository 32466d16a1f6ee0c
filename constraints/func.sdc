# clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name smp_clk -period 8.012 [get_ports smp_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.241 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode low selects the functional clocks at the clock muxes and the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and lets the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# boundary conditions
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set sample_arrival [at_mean_arrival smp_clk]
set ahb_arrival [at_mean_arrival hclk]

# sample bus, west
set_input_delay {*}$sample_arrival -max 5.2 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$sample_arrival -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$sample_arrival -max 5.2 [get_ports smp_overflow]
set_output_delay {*}$sample_arrival -min 0.0 [get_ports smp_overflow]

# CIR write and SFD event, north
set_input_delay {*}$core_arrival -max 3.75 [get_ports cir_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports cir_*]

# byte stream, east
set_input_delay {*}$core_arrival -max 3.3 [get_ports mac_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports mac_ready]
set_output_delay {*}$core_arrival -max 3.3 [get_ports {mac_data[*] mac_valid mac_last mac_err}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {mac_data[*] mac_valid mac_last mac_err}]

# AHB-Lite, east
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$ahb_arrival -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0.0 $ahb_outputs

# test and scan, south
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_arrival -max [expr {0.25 * 8.333}] $core_test_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_test_inputs
set_output_delay {*}$core_arrival -max [expr {0.25 * 8.333}] $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$sample_arrival -max [expr {0.25 * 8.012}] [get_ports {scan_in[6]}]
set_input_delay {*}$sample_arrival -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$sample_arrival -max [expr {0.25 * 8.012}] [get_ports {scan_out[6]}]
set_output_delay {*}$sample_arrival -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$ahb_arrival -max [expr {0.25 * 20.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_arrival -max [expr {0.25 * 20.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_arrival -min 0.0 [get_ports {scan_out[7]}]

# resets
# core_rst_n and smp_rst_n are asserted asynchronously and released through reset synchronizers, so their path to the first stages is bounded instead of timed
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
# the synchronizers take the release, so the asynchronous resets have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# clock-domain crossings
# Gray counts, reset events and handshake-qualified registers cross into core_clk through synchronizers, so the path is bounded instead of timed
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {smp_clk hclk}] -to [get_clocks core_clk]
# crossings into core_clk are sampled by synchronizers or qualified registers and have no hold requirement
set_false_path -hold -from [get_clocks {smp_clk hclk}] -to [get_clocks core_clk]
# the release count, reset event, status and handshake leave core_clk through synchronizers, so the path is bounded instead of timed
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp_clk hclk}]
# crossings out of core_clk are sampled by synchronizers or qualified registers and have no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk hclk}]
