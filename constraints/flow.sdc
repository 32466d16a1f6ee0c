source constraints/func.sdc

# the flow also times and repairs the scan paths, which scan_en opens, at the functional clocks
unset_case_analysis [get_ports scan_en]
