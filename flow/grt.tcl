source flow/load.tcl
source flow/config_route.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source flow/rc.tcl
set_dont_use $dont_use

# Signals on Metal2 to Metal5, with room kept on Metal2 and Metal3 for pin access. At 0.65 and 0.5 the router
# started with a sixth fewer violations, but the reroute after repair overflowed on the frozen netlist.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.15}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

# repair with global-route parasitics, then reroute what moved
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_repair.rpt

# antennas
repair_antennas $antenna_cell -iterations $antenna_iterations
check_placement -verbose
global_connect
check_antennas -report_file $build/5_1_grt_antennas.rpt

# judged before detailed routing: the router stops on overflow, and setup may miss by little; the
# estimate is kept to compare with extraction
estimate_parasitics -global_routing -spef_file $build/5_1_grt.spef
report_slack $build/5_1_grt_slack.rpt
report_design_area
set worst [sta::worst_slack -max]
set limit $::env(GRT_SETUP_LIMIT)
if {$worst < $limit} {
  write_db $build/5_1_grt_failed.odb
  error [format "setup slack %.3f ns at global route, below %.2f ns" $worst $limit]
}

write_db $build/5_1_grt.odb
