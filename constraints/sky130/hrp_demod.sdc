# clocks
create_clock -name core_clk -period 11.765 [get_ports core_clk]
create_clock -name smp_clk -period 8.012 [get_ports smp_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode low selects the functional clocks at the clock muxes and the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en low opens the clock gates only on their functional enables
set_case_analysis 0 [get_ports scan_en]

# boundary conditions
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# sample bus, from the front end's deserializer
set_input_delay -clock smp_clk -max 5.2 [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_output_delay -clock smp_clk -max 5.2 [get_ports smp_overflow]
set_output_delay -clock smp_clk -min 0.0 [get_ports smp_overflow]

# CIR write and SFD event
set_input_delay -clock core_clk -max 4.7 [get_ports cir_*]
set_input_delay -clock core_clk -min 0.0 [get_ports cir_*]

# byte stream
set_input_delay -clock core_clk -max 4.7 [get_ports mac_ready]
set_input_delay -clock core_clk -min 0.0 [get_ports mac_ready]
set_output_delay -clock core_clk -max 4.7 [get_ports {mac_data[*] mac_valid mac_last mac_err}]
set_output_delay -clock core_clk -min 0.0 [get_ports {mac_data[*] mac_valid mac_last mac_err}]

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay -clock hclk -max 10.0 $ahb_inputs
set_input_delay -clock hclk -min 0.0 $ahb_inputs
set_output_delay -clock hclk -max 10.0 $ahb_outputs
set_output_delay -clock hclk -min 0.0 $ahb_outputs

# test and scan, a quarter of each chain's period
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay -clock core_clk -max 2.94 $core_test_inputs
set_input_delay -clock core_clk -min 0.0 $core_test_inputs
set_output_delay -clock core_clk -max 2.94 $core_scan_outputs
set_output_delay -clock core_clk -min 0.0 $core_scan_outputs
set_input_delay -clock smp_clk -max 2.0 [get_ports {scan_in[6]}]
set_input_delay -clock smp_clk -min 0.0 [get_ports {scan_in[6]}]
set_output_delay -clock smp_clk -max 2.0 [get_ports {scan_out[6]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {scan_out[6]}]
set_input_delay -clock hclk -max 5.0 [get_ports {scan_in[7]}]
set_input_delay -clock hclk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock hclk -max 5.0 [get_ports {scan_out[7]}]
set_output_delay -clock hclk -min 0.0 [get_ports {scan_out[7]}]

# resets
# core_rst_n and smp_rst_n are released through reset synchronizers, so their paths are bounded rather than timed
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
# the synchronizers take the release, so the asynchronous resets have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# clock-domain crossings
# The row FIFO's slots are read at least three core_clk cycles after they are written, and the Gray counts, reset events and handshakes pass synchronizers, so each crossing is bounded by the shortest period rather than timed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {smp_clk hclk}] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp_clk hclk}]
# every crossing ends on a synchronizer or on a register that is read only after a synchronized count or request, so none has a hold requirement
set_false_path -hold -from [get_clocks {smp_clk hclk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk hclk}]
