source constraints/func.sdc

# the flow also times and repairs the scan paths, which scan_en opens, at the functional clocks
unset_case_analysis [get_ports scan_en]

# scan_en switches only in shift mode, where the 40 ns period leaves it about 28 ns, so it is bounded by that
# instead of a functional clock's period; its paths into the smp_clk and hclk registers are no crossings
set_max_delay 28.0 -from [get_ports scan_en]
