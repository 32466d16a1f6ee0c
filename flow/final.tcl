source flow/load.tcl
source flow/config_route.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source flow/rc.tcl

global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# parasitics by corner
extract_corners $build/6_final $rcx_rules $rc_spread
report_slack $build/6_final_slack.rpt
source flow/clock_tools.tcl
report_register_arrivals route
report_port_arrivals route $func_constant_ports
report_clock_skew > $build/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_drv.rpt
report_design_area

set die [[ord::get_db_block] getDieArea]
save_image -width [expr {round($image_height * [$die dx] / double([$die dy]))}] $build/6_final.png
