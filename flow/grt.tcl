source flow/load.tcl
source flow/config_route.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source flow/rc.tcl
source flow/repair_tools.tcl
set_dont_use $dont_use

# The repairs below reroute incrementally after each change. They allow a gcell over capacity and take two
# congestion iterations a reroute, and the whole route after them stops the stage on any overflow instead. Without
# that, repair_design stopped on one track over capacity (GRT-0232) on 8102f7b's placement at 4 threads, in the
# crossbar, and on 29d9242's at 8 threads, in five gcells between the SRAM column and the crossbar.
set repair_congestion_iterations 2
set_route_layers
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/5_1_grt_congestion.rpt \
  -verbose
grt::set_congestion_iterations $repair_congestion_iterations

# repair with global-route parasitics, then reroute what moved
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_route
set_dont_use $hold_cells
global_route -start_incremental -allow_congestion -congestion_iterations $repair_congestion_iterations
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $repair_congestion_iterations \
  -congestion_report_file $build/5_1_grt_congestion_repair.rpt

# The reroute detours some nets that the repair had judged on their Steiner estimate: on 5d41aa9's run the
# crossbar's row wire that u_combiner's o21ai_1 _67842_ drives carried 0.32 pF with a 4.70 ns slew after it, and
# setup fell from -0.778 ns after repair to -2.781 ns. A second repair_design there overflowed in its own reroute
# (GRT-0232), so each driver that misses on its new route gets a buffer beside it, as in the ECO stage.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion -congestion_iterations $repair_congestion_iterations
puts "grt: [buffer_weak_drivers grt_drv_buf] drivers buffered after the reroute"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $repair_congestion_iterations \
  -congestion_report_file $build/5_1_grt_congestion_drivers.rpt

# a whole route of the repaired placement, which stops on any gcell over capacity (GRT-0232)
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_grt_congestion_final.rpt -verbose

# antennas
repair_antennas $antenna_cell -iterations $antenna_iterations
check_placement -verbose
global_connect
check_antennas -report_file $build/5_1_grt_antennas.rpt

# judged before detailed routing: setup may miss by little; the estimate is kept to compare with extraction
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
