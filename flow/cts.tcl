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

source flow/clock_tools.tcl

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

# Registers and macros far from their leaf's driver get buffers of their own. On 2101841's route the clock-pin
# slew misses (27 pins over 150 ps at typ) were all such sinks: u_reg_cdc.core_alive[0] 600 um from its leaf
# buffer, five ring SRAMs' A_CLK on one net along the ring column, and leaves of the fetch unit's gated trees
# reaching registers 300 to 950 um away (run record "Route of the release candidate, 2101841 and 73e684b").
set far_reach 100
set far_span 80
lassign [split_far_sinks $far_reach $far_span] nets moved
puts "cts: $nets clock nets reaching a register or macro over $far_reach um away regrouped, $moved clock pins in all"

# The tree builder balances gated branches against free ones coarsely. On 5a57ddb's route hclk's registers
# spread over 0.79 ns at the slow corner, with 0.756 ns of skew between registers that exchange data and a port
# skew of 0.525 ns against 0.6 ns (clock report and sign-off on its ECO database). Every hclk leaf earlier than
# the target, the arrival that 90% of the leaves reach or come before, gets delay ahead of the highest tree node
# that serves it alone, in two passes, since the first one's strings move the estimate of the wires around them.
# A string stage is a buf_2 driving one clock input beside it, about 0.1 ns at the slow corner. A leaf takes no
# more than the setup slack of the paths that its registers launch, less 0.7 ns for the global-route loss.
# core_clk is left as built: its crossbar select paths and widest control fan-outs close only with the early
# launch that the tree builder gives them (run record "Clock-tree balancing, e9969e5 and 75a842b").
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -placement
report_register_arrivals tree
set leaf_times [lsort -real [dict values [leaf_arrivals hclk]]]
set target [lindex $leaf_times [expr {int(0.9 * ([llength $leaf_times] - 1))}]]
foreach pass {1 2} {
  lassign [balance_leaves hclk $target 0.7 sg13g2_buf_2 0.1 clock_pad] leaves strings stages
  puts [format "cts: hclk pass %d, %d leaves aimed at %.3f ns, %d strings of %d buffers in all" $pass $leaves \
    $target $strings $stages]
  estimate_parasitics -placement
}
report_register_arrivals balanced

# The scan clock muxes' test inputs are fed from the core tree at the depth that lines the sample and AHB trees
# up with core_clk's registers in shift mode. On 2101841's route the sample mux hung on a core_clk leaf at 3.0 ns,
# so that the beat registers came 1.35 ns after core_clk's mean in shift mode: port skew 1.351 ns against 1.2 ns,
# and hold on the sample inputs, whose func-mode hold buffers then cost func-mode setup.
set core_mean [lindex [dict get [register_arrivals] core_clk] 1]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^((clknet|delaynet)_[0-9_]+_)?core_clk(_regs)?$} [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lappend taps $net
}

# a buffer every 250 um, about 0.14 ns each at the slow corner with its wire
foreach {mux clock} {u_smp_clk_mux.u_mux smp_clk u_hclk_mux.u_mux hclk} {
  feed_test_input $mux $clock $core_mean $taps 250.0 0.14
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
report_register_arrivals func
report_slack $build/4_cts_slack.rpt
report_clock_skew > $build/4_cts_skew.rpt
report_design_area

write_db $build/4_1_cts.odb
