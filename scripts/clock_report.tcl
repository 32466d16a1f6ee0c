source flow/load.tcl
source flow/config_route.tcl
set database $::env(DB)
read_db $database
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source flow/rc.tcl
set block [ord::get_db_block]

# parasitics of the routed layout, else the placement estimate
set prefix [file rootname $database]
if {[file exists ${prefix}_slow.spef] && [file exists ${prefix}_fast.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
set problems {}

# clock pins of registers and macros; a macro's BIST clock is tied off and has no arrival
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks $pin 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *_CLK $name] && ![string match *BIST* $name]} {
      dict set sinks [sta::find_pin [$inst getName]/$name] 1
    }
  }
}

# a built tree drives no clock net beyond the fanout limit and puts buffers between the port and each sink
set clock_nets {}
foreach pin [dict keys $sinks] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] $net
  }
}
set buffers 0
set visited {}
set pending [dict values $clock_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  # antenna diodes load the net but are no fanout, as the sign-off electrical check counts them
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > 8} {
    lappend problems "clock net [$net getName] has $loads loads, over the limit of 8"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      incr buffers
    }
    if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} [[$driver getMaster] getName]]} continue
    foreach input [$driver getITerms] {
      if {[[$input getMTerm] getName] in {A A0 A1 CLK} && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
if {$buffers == 0} {
  lappend problems "no clock buffer drives any register: the trees are not built"
}

# arrival of the active edge at each register and macro clock pin, midway between early and late
proc pin_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
      dict lappend found [list $clock $corner] [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  return $found
}
# arrival of a clock at a pin at the slow corner, midway between early and late
proc clock_arrival {pin_name clock} {
  set found [pin_arrivals [sta::find_pin $pin_name]]
  set key [list $clock slow]
  if {![dict exists $found $key]} {
    error "no $clock arrival at $pin_name"
  }
  set times [dict get $found $key]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

sta::worst_slack_cmd max
set arrivals {}
set sink_arrival {}
foreach pin [dict keys $sinks] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
  dict for {key times} [pin_arrivals $pin] {
    set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict lappend arrivals [list {*}$key $kind] $mean
    dict set sink_arrival [list [$inst getName] {*}$key] $mean
  }
}

# clock tree figures
puts [format "%-9s %-6s %-10s %6s %9s %9s %9s %9s" clock corner sinks count min_ns mean_ns max_ns skew_ns]
foreach clock {core_clk smp_clk hclk} {
  foreach corner {slow fast} {
    foreach kind {registers macros} {
      set key [list $clock $corner $kind]
      if {![dict exists $arrivals $key]} {
        if {$kind eq "registers" || $clock ne "hclk"} {
          lappend problems "$clock has no propagated arrival at its $kind at the $corner corner"
        }
        continue
      }
      set times [dict get $arrivals $key]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%-9s %-6s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner $kind [llength $times] \
        $low $mean $high [expr {$high - $low}]]
      if {$high <= 0.0} {
        lappend problems "$clock reaches its $kind at $corner with no insertion delay"
      }
    }
  }
}

# Skew between registers that exchange data, on the worst setup path to each register endpoint of the clock from
# a register of the same clock at the slow corner: the difference of the two clock pins' arrivals (each midway
# between early and late, so without the derates), and the path's own clock skew, which adds the derates on the
# branches that the two do not share. A clock gate's enable is listed apart, because the gate's clock pin comes
# ahead of its registers by the tree below it.
puts [format "%-9s %-11s %8s %9s %9s %9s %9s %9s" clock endpoints paths max_ns p99_ns over_0.3 ocv_max ocv_p99]
foreach clock {core_clk smp_clk hclk} {
  set skews {registers {} {clock gates} {}}
  set derated {registers {} {clock gates} {}}
  foreach end [sta::find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set start [[[$end path] start_path] pin]
    if {[$start is_top_level_port] || [[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} continue
    set finish [sta::sta_to_db_inst [[$end pin] instance]]
    if {$finish eq "NULL" || [[$finish getMaster] isBlock]} continue
    set launch [list [[sta::sta_to_db_inst [$start instance]] getName] $clock slow]
    if {[regexp {^sg13g2_s?lgcp_} [[$finish getMaster] getName]]} {
      set kind "clock gates"
      set capture [clock_arrival [$finish getName]/CLK $clock]
    } else {
      set kind registers
      set key [list [$finish getName] $clock slow]
      if {![dict exists $sink_arrival $key]} {
        lappend problems "$clock: no arrival at the clock pin of [$finish getName]"
        continue
      }
      set capture [dict get $sink_arrival $key]
    }
    if {![dict exists $sink_arrival $launch]} {
      lappend problems "$clock: no arrival at the clock pin of [lindex $launch 0]"
      continue
    }
    dict lappend skews $kind [expr {abs($capture - [dict get $sink_arrival $launch])}]
    dict lappend derated $kind [expr {abs([sta::time_sta_ui [$end clk_skew]])}]
  }
  if {![llength [dict get $skews registers]]} {
    lappend problems "$clock has no path between registers"
    continue
  }
  foreach kind {registers {clock gates}} {
    set values [lsort -real [dict get $skews $kind]]
    if {![llength $values]} continue
    set over [llength [lmap skew $values { if {$skew <= 0.3} continue; set skew }]]
    set with_ocv [lsort -real [dict get $derated $kind]]
    set p99 [expr {int(0.99 * [llength $values])}]
    puts [format "%-9s %-11s %8d %9.3f %9.3f %9d %9.3f %9.3f" $clock $kind [llength $values] [lindex $values end] \
      [lindex $values $p99] $over [lindex $with_ocv end] [lindex $with_ocv $p99]]
  }
}

# utilization of the core by cells and macros, fill left out
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2 core), %d clock buffers" \
  [expr {100.0 * $area / $core_area}] [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $buffers]

foreach problem $problems {
  puts "clock-report: $problem"
}
if {[llength $problems]} {
  exit 1
}
