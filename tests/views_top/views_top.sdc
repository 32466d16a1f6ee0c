create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name smp_clk -period 8.012 [get_ports smp_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_groups -asynchronous -group core_clk -group smp_clk -group hclk
set_propagated_clock [all_clocks]

set_input_delay -clock smp_clk 5.2 [get_ports sample_valid]
set_input_delay -clock core_clk 3.75 [get_ports sfd]
set_input_delay -clock core_clk 3.3 [get_ports byte_ready]
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_output_delay -clock smp_clk 5.2 [get_ports overflow]
set_output_delay -clock hclk 10.0 [get_ports interrupt]
set_output_delay -clock core_clk 0.0 [get_ports byte_valid]
