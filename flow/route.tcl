source flow/load.tcl
source flow/config_route.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source flow/rc.tcl

# fill first: placed before the router, plain fill stays clean
filler_placement $fill_cells
check_placement -verbose
global_connect

set route_args [list -droute_end_iter $drt_iterations -or_seed 1 -verbose 1 \
  -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# antennas left by the router: diodes need room, so the fill around them goes and comes back
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $build/5_2_route_antennas.rpt

set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations from the router"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $build/5_2_route.odb
