source flow/load.tcl
source flow/config_route.tcl
read_db $build/3_place.odb
read_constraints constraints/flow.sdc
source flow/rc.tcl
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

# The tree of 16d86ab: buffers every 100 um, levels balanced across the clock gates, dummy loads and the
# macros' insertion delay in. d611806 tried 200 um without level balancing, dummy loads or insertion delay
# (2.4 ns in place of 2.9 ns, a quarter fewer clock cells), and core_clk's arrivals then spread over 2.13 ns at
# the slow corner against 1.15 ns, the gated combiner registers 1 ns behind the free ones, so that port skew
# read 0.803 ns against the 0.5 ns bar (run records "Sign-off run on the ECO database of bd5629f's route" and
# "Route of the current flow, 882bbb8").
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -balance_levels -apply_ndr none -repair_clock_nets

# sinks of a net regrouped, each group under a buffer of its own at its middle
proc split_loads {net groups prefix} {
  global cts_split_buffer
  set index 0
  foreach group $groups {
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $group]
    set name ${prefix}_$index
    insert_buffer -net [sta::find_net [$net getName]] -load_pins $pins -buffer_cell $cts_split_buffer \
      -location [list [expr {$xs / $count / 1000.0}] [expr {$ys / $count / 1000.0}]] \
      -buffer_name $name -net_name ${name}_net
    incr index
  }
}

# a pin list halved across its longer side until each part holds at most the limit
proc bisect {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# The tree builder leaves the first net below some clock gates with 16 or 32 loads. Its loads are regrouped
# under buffers of their own, so every path through that net gains the same one buffer.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] <= $cts_fanout_limit} continue
  split_loads $net [bisect $loads $cts_fanout_limit] fanout_split_$split
  incr split
}
puts "cts: $split clock nets over the fanout limit regrouped"

# A leaf of the sample tree whose registers lie in more than one ring channel is regrouped by channel,
# each group under its own buffer, so that no leaf net runs along the ring column.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ring_master && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend channels [list [[dict get $banks $pair] yMax] [[dict get $banks [expr {$pair + 4}]] yMin]]
}
proc channel_of {iterm channels} {
  set box [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach channel $channels {
    lassign $channel bottom top
    if {$y >= $bottom && $y <= $top} {
      return $index
    }
    incr index
  }
  return outside
}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *smp_clk* [$net getName]]} continue
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      dict lappend groups [channel_of $iterm $channels] $iterm
    }
  }
  if {[dict size $groups] < 2} continue
  split_loads $net [dict values $groups] smp_channel_$split
  incr split
}
puts "cts: $split sample-tree leaves regrouped by ring channel"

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
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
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
