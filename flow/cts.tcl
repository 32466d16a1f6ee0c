source flow/load.tcl
source flow/config_route.tcl
read_db $build/3_place.odb
read_constraints constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Setup repair with rebuffering strings chains of dozens of buffers on a side path and then misses on
# it, so placement's rebuffers go before the tree, and the repairs from here on size, swap and clone
# only. An empty list would strip every buffer.
set rebuffers [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  $inst getName
}]
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
}

# clock trees of core_clk, smp_clk and hclk, through the scan clock muxes and clock gates
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -balance_levels -apply_ndr none -repair_clock_nets

# The tree builder pads the test input of each scan clock mux with a string of delay buffers, which put the
# sample and AHB trees 1.8 ns behind the core tree in shift mode. Without them the trees lie within 0.6 ns,
# and the shift stage repairs hold on what is left.
proc delay_string {mux} {
  set names {}
  set net [[[[ord::get_db_block] findInst $mux] findITerm A1] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match delaybuf* [$inst getName]]} break
    lappend names [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $names
}
set test_delays [concat [delay_string u_smp_clk_mux.u_mux] [delay_string u_hclk_mux.u_mux]]
puts "cts: [llength $test_delays] delay buffers removed from the scan clock muxes' test inputs"
if {[llength $test_delays]} {
  remove_buffers {*}$test_delays
}
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -placement

# slew and capacitance, then setup and hold at both corners
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering

# delay cells serve the macros' long hold at their address and control pins
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_slack $build/4_cts_slack.rpt
report_clock_skew > $build/4_cts_skew.rpt
report_design_area

write_db $build/4_1_cts.odb
