source flow/load.tcl
source flow/config_route.tcl
source flow/clock_tools.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
source flow/rc.tcl
set_dont_use $dont_use
estimate_parasitics -placement
report_register_arrivals shift

# hold in shift mode, where the sample and AHB trees hang below core_clk's and the crossings are timed
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_slack $build/4_cts_shift_slack.rpt
report_design_area

write_db $build/4_cts.odb
