# Clock-tree edits after the tree builder, and the arrivals that steer them. Sourced by the clock-tree stages, the
# final stage and the ECO stage.

# sinks of a net regrouped, each group under a buffer of its own at its middle
proc split_loads {net groups prefix} {
  global cts_split_buffer
  set index 0
  foreach group $groups {
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $group {
      lassign [iterm_center $iterm] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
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

# middle of an instance pin's cell, in database units; a macro's pin lies where its shapes are
proc iterm_center {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a pin list halved across its longer side until each part holds at most the limit
proc bisect {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set sorted [sort_across $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# pins sorted along the longer side of their bounding box, and that box's half-perimeter in database units
proc sort_across {iterms {span_var ""}} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[iterm_center $iterm]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span_var ne ""} {
    upvar 1 $span_var span
    set span [expr {$dx + $dy}]
  }
  return [lmap point [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points] { lindex $point 0 }]
}

# a pin list halved across its longer side until each part spans at most the half-perimeter given
proc bisect_span {iterms span_limit} {
  set sorted [sort_across $iterms span]
  if {[llength $iterms] <= 1 || $span <= $span_limit} {
    return [list $iterms]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_span [lrange $sorted 0 [expr {$half - 1}]] $span_limit] \
    [bisect_span [lrange $sorted $half end] $span_limit]]
}

# A clock net that reaches a register or macro far from its driver has its registers and macros regrouped by
# place, each group under a buffer of its own at its middle, so that no register's clock pin hangs on a long leaf
# wire: the near groups get one too, since the long wire to the far ones would slow their edge as well. Buffers
# and gates on the net are left as they are.
proc split_far_sinks {reach span_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [iterm_center $driver] dx dy
    set sinks {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock]} continue
      lappend sinks $iterm
      lassign [iterm_center $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach * $dbu} {
        set far 1
      }
    }
    if {!$far} continue
    split_loads $net [bisect_span $sinks [expr {$span_limit * $dbu}]] far_split_$nets
    incr moved [llength $sinks]
    incr nets
  }
  return [list $nets $moved]
}

# latest arrival of a rising clock edge at a pin at the slow corner, per clock; the session's SDC names the clocks
proc clock_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc clock_arrival {pin_name clock} {
  set found [clock_arrivals [sta::find_pin $pin_name]]
  if {![dict exists $found $clock]} {
    error "no $clock arrival at $pin_name"
  }
  return [dict get $found $clock]
}

# {clock {count mean min max}} over the registers' clock pins at the slow corner
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    dict for {clock time} [clock_arrivals $pin] {
      dict lappend times $clock $time
    }
  }
  return [dict map {clock values} $times {
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }]
}

proc report_register_arrivals {label} {
  dict for {clock figures} [register_arrivals] {
    puts [format "arrival: %-12s %-9s %6d registers, mean %.3f ns, %.3f to %.3f ns at the slow corner" $label \
      $clock {*}$figures]
  }
}

# The test input of a scan clock mux is fed from the core_clk tree at the depth where core_clk, through the mux and
# the tree below it, reaches that tree's registers when core_clk reaches its own: a string of buffers runs from a
# tap net of the core tree to the mux, and the tap is the one whose arrival plus the string's delay lies nearest
# the target. The tree builder treats the test input as a leaf, so that in shift mode the whole tree below the mux
# came on top of core_clk's own insertion delay.
proc feed_test_input {mux clock core_mean taps stage_reach stage_delay} {
  global cts_split_buffer cts_fanout_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $mux]
  set select [$inst findITerm A1]
  lassign [iterm_center $select] mx my

  # the tree below the mux in functional mode, and the mux's own delay
  sta::worst_slack_cmd max
  set below [expr {[lindex [dict get [register_arrivals] $clock] 1] - [clock_arrival $mux/X $clock]}]
  set through [expr {[clock_arrival $mux/X $clock] - [clock_arrival $mux/A0 $clock]}]
  set target [expr {$core_mean - $below - $through}]

  set old [$select getNet]
  $select disconnect
  set candidates {}
  foreach net $taps {
    set driver [$net getFirstOutput]
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {$loads >= $cts_fanout_limit} continue

    # a tap that fed only this select drives nothing now, and timing gives its driver no arrival
    if {$loads == 0} continue
    lassign [iterm_center $driver] tx ty
    set distance [expr {(abs($mx - $tx) + abs($my - $ty)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($distance / $stage_reach)))}]
    set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {![dict exists [clock_arrivals [sta::find_pin $driver_pin]] core_clk]} {
      puts "cts: $mux: tap [$net getName] left out, no core_clk arrival at $driver_pin"
      continue
    }
    set at [clock_arrival $driver_pin core_clk]
    lappend candidates [list [expr {abs($at + $stages * $stage_delay - $target)}] $net $tx $ty $stages $at]
  }
  if {![llength $candidates]} {
    error "$mux: no core_clk tree net below the fanout limit to feed the test input"
  }
  lassign [lindex [lsort -real -index 0 $candidates] 0] miss net tx ty stages at
  set feed $net
  set master [[ord::get_db] findMaster $cts_split_buffer]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set name [string map {. _} $mux]_test_$stage
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {int($tx + ($mx - $tx) * $fraction)}] [expr {int($ty + ($my - $ty) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set feed $out
  }
  $select connect $feed
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set reached [clock_arrival $mux/A1 core_clk]
  puts [format "cts: %s test input fed from %s (%.3f ns) through %d buffers, %.3f ns against a target of %.3f ns\
    (tree below %.3f ns, mux %.3f ns, core registers' mean %.3f ns; it hung on %s)" $mux [$net getName] $at \
    $stages $reached $target $below $through $core_mean [expr {$old eq "NULL" ? "nothing" : [$old getName]}]]
  return [expr {$reached - $target}]
}

# Each leaf earlier than the target gets delay ahead of the highest tree node whose leaves can all take it, so
# that one string serves a whole gated branch. A leaf takes no more than the setup slack of the paths that its
# registers launch, less a reserve for the wires that the estimate does not yet see. Leaves later than the
# target keep their arrival, and so do macros and every node above a macro or a cell outside the tree.
proc balance_leaves {clock target setup_reserve stage_cell stage_delay prefix} {
  set block [ord::get_db_block]
  set leaf_means [leaf_arrivals $clock]

  # the tree above the leaves: each buffer or gate and the clock input through which it is fed
  set parent {}
  set children {}
  set need {}
  set pending {}
  dict for {name mean} $leaf_means {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set node [$driver getInst]
    set slack [expr {$target - $mean}]
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set slack 0.0
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set launch [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] slack_max]
        set slack [expr {min($slack, $launch - $setup_reserve)}]
      }
    }
    if {![dict exists $need $node] || $slack < [dict get $need $node]} {
      dict set need $node $slack
    }
    lappend pending $node
  }
  set roots {}
  while {[llength $pending]} {
    set pending [lassign $pending node]
    if {[dict exists $parent $node]} continue
    set input [clock_input $node]
    set above "NULL"
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL" && [clock_input [$driver getInst]] ne "NULL"} {
        set above [$driver getInst]
      }
    }
    dict set parent $node $above
    if {$above eq "NULL"} {
      lappend roots $node
      continue
    }
    # a node that also drives a macro or a cell outside the tree is not delayed
    foreach iterm [[$input getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([clock_input [$iterm getInst]] eq "NULL" && ![$master isSequential])} {
        dict set need $above -1e9
      }
    }
    dict lappend children $above $node
    lappend pending $above
  }

  # the smallest need below each node, then delay from the top down
  set strings 0
  set stages 0
  set pending {}
  foreach root $roots {
    need_below $root
    lappend pending [list $root 0.0]
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item node given
    set count [expr {int(floor(([dict get $need $node] - $given) / $stage_delay + 0.5))}]
    if {$count > 0 && [dict get $parent $node] ne "NULL"} {
      pad_input $node $count $stage_cell $prefix
      set given [expr {$given + $count * $stage_delay}]
      incr strings
      incr stages $count
    }
    if {[dict exists $children $node]} {
      foreach child [dict get $children $node] {
        lappend pending [list $child $given]
      }
    }
  }
  return [list [dict size $leaf_means] $strings $stages]
}

# mean arrival of the registers on each leaf net of a clock at the slow corner
proc leaf_arrivals {clock} {
  sta::worst_slack_cmd max
  set leaf_times {}
  foreach pin [sta::all_registers -clock_pins] {
    set found [clock_arrivals $pin]
    if {![dict exists $found $clock]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaf_times [$net getName] [dict get $found $clock]
  }
  return [dict map {name times} $leaf_times {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }]
}

# smallest delay that the leaves below a tree node can take, kept for each node on the way
proc need_below {node} {
  upvar 1 need need children children
  set least [expr {[dict exists $need $node] ? [dict get $need $node] : 1e9}]
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      set least [expr {min($least, [need_below $child])}]
    }
  }
  dict set need $node $least
  return $least
}

# clock input of a tree buffer, clock gate or inverter, else NULL
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^sg13g2_s?lgcp_} $master]} {
    return [$inst findITerm CLK]
  }
  return "NULL"
}

# a string of buffers between a node's clock input and the net that fed it, beside the node
proc pad_input {node count cell prefix} {
  pad_pin [clock_input $node] $count $cell $prefix
}

# a string of buffers between a clock input pin and the net that fed it, beside the pin's cell
proc pad_pin {input count cell prefix} {
  global pad_index
  if {![info exists pad_index]} {
    set pad_index 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set node [$input getInst]
  set feed [$input getNet]
  $input disconnect
  set box [$node getBBox]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${prefix}_$pad_index
    incr pad_index
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set feed $out
  }
  $input connect $feed
}

# Flip-flops on the paths from the data inputs and to the outputs, as {instance {clock arrival}} at the slow
# corner. Clock ports are left out, and so are the ports that functional mode holds constant, which reach every
# scan flop and clock gate when the flow's constraints time the scan paths.
proc port_registers {held} {
  set skipped $held
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_name $source]
    }
  }
  set found {}
  set insts {}
  foreach port [all_inputs] {
    if {[get_name $port] in $skipped} continue
    lappend insts {*}[get_fanout -from $port -endpoints_only -only_cells -trace_arcs timing]
  }
  foreach port [all_outputs] {
    lappend insts {*}[get_fanin -to $port -startpoints_only -only_cells -trace_arcs timing]
  }
  sta::worst_slack_cmd max
  foreach inst $insts {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} continue
    set master [$db_inst getMaster]
    if {![$master isSequential] || [$db_inst findITerm Q] eq "NULL" || [$db_inst findITerm CLK] eq "NULL"} continue
    set name [$db_inst getName]
    if {[dict exists $found $name]} continue
    set arrivals [clock_arrivals [sta::find_pin $name/CLK]]
    if {[dict size $arrivals] != 1} continue
    dict set found $name $arrivals
  }
  return $found
}

# count, mean, earliest and latest arrival of the port registers of each clock, and how far the farthest lies
# from the clock's mean over all its registers
proc report_port_arrivals {label held} {
  set means [dict map {clock figures} [register_arrivals] { lindex $figures 1 }]
  set times {}
  dict for {name arrivals} [port_registers $held] {
    dict for {clock time} $arrivals {
      dict lappend times $clock $time
    }
  }
  dict for {clock values} $times {
    set mean [dict get $means $clock]
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    puts [format "port: %-12s %-9s %6d port registers, %.3f to %.3f ns at the slow corner, at most %.3f ns from\
      the clock's mean %.3f ns" $label $clock [llength $values] $min $max \
      [expr {max($mean - $min, $max - $mean)}] $mean]
  }
}

# Each port register whose clock comes more than the window ahead of its clock's mean arrival over all registers,
# as {instance stages}: as many buffer stages as bring it nearest the mean, and no more than the setup slack of the
# paths that it launches, less a reserve. A port register later than the window is reported; the tree is not
# sped up for it.
proc plan_port_pads {held window setup_reserve stage_delay} {
  set means [dict map {clock figures} [register_arrivals] { lindex $figures 1 }]
  set plan {}
  dict for {name arrivals} [port_registers $held] {
    dict for {clock time} $arrivals {
      set mean [dict get $means $clock]
      if {$time > $mean + $window} {
        puts [format "port: %s (%s) at %.3f ns, %.3f ns after the mean, left as it is" $name $clock $time \
          [expr {$time - $mean}]]
        continue
      }
      if {$time >= $mean - $window} continue
      set slack [get_property [sta::find_pin $name/Q] slack_max]
      set room [expr {min($mean - $time, $slack - $setup_reserve)}]
      set count [expr {max(0, int(floor($room / $stage_delay + 0.5)))}]
      puts [format "port: %s (%s) at %.3f ns, %.3f ns ahead of the mean, launch slack %.3f ns: %d stages" $name \
        $clock $time [expr {$mean - $time}] $slack $count]
      if {$count > 0} {
        dict set plan $name $count
      }
    }
  }
  return $plan
}
