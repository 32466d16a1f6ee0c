set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_cells]
set test_mode_net [[$block findBTerm test_mode] getNet]

# the clock port that reaches a register in functional mode
proc clock_root {iterm} {
  global test_mode_net
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set select [$inst findITerm S]
    if {$select ne "NULL" && [$select getNet] eq $test_mode_net} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "the clock of [[$iterm getInst] getName] passes [$inst getName]"
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]"
}

# registers by domain
set domain_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict set domain_of [$inst getName] [clock_root [$inst findITerm CLK]]
}

# links to the only register that an output feeds
set next {}
set has_previous {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain_of $name]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
  set receiver [[lindex $loads 0] getInst]
  set receiver_name [$receiver getName]
  if {![dict exists $domain_of $receiver_name]} continue
  if {[dict get $domain_of $receiver_name] ne [dict get $domain_of $name]} continue
  dict set next $name $receiver
  dict set has_previous $receiver_name 1
}

# A register whose output feeds only the next register of its domain (a synchronizer stage, a delay
# line) stays in front of it as one segment, so that each stage feeds only the next and no chain
# ends on a first stage.
set segments {}
set visited {}
foreach pass {heads rest} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $domain_of $name] || [dict exists $visited $name]} continue
    if {$pass eq "heads" && [dict exists $has_previous $name]} continue
    set members {}
    while {![dict exists $visited $name]} {
      dict set visited $name 1
      lappend members $inst
      if {![dict exists $next $name]} break
      set inst [dict get $next $name]
      set name [$inst getName]
    }
    lassign [[lindex $members 0] getLocation] x y
    dict lappend segments [dict get $domain_of [[lindex $members 0] getName]] \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
  }
}

# a chain climbs the west half of its strip in bands and comes back down the east half
set band_height 40.0
proc serpentine {segments upward} {
  global band_height
  set keyed {}
  foreach segment $segments {
    lassign $segment x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == ($upward ? 0 : 1) ? $x : -$x}]
    lappend keyed [list $band $along $segment]
  }
  set keyed [lsort -real -index 1 $keyed]
  if {$upward} {
    set keyed [lsort -integer -index 0 $keyed]
  } else {
    set keyed [lsort -integer -index 0 -decreasing $keyed]
  }
  return [lmap item $keyed { lindex $item 2 }]
}
proc split_by_count {segments parts} {
  set total 0
  foreach segment $segments {
    incr total [llength [lindex $segment 2]]
  }
  set groups [lrepeat $parts {}]
  set taken 0
  foreach segment $segments {
    set size [llength [lindex $segment 2]]
    set group [expr {min($parts - 1, int((double($taken) + $size / 2.0) * $parts / $total))}]
    lset groups $group [concat [lindex $groups $group] [list $segment]]
    incr taken $size
  }
  return $groups
}

# Long delay lines (the RS block store) would keep the chains apart by their length, so a segment is cut
# into pieces of at most piece_length registers. No cut falls after a synchronizer's first stage.
set piece_length 24
proc cut_segments {segments} {
  global piece_length
  set pieces {}
  foreach segment $segments {
    lassign $segment x y members
    set piece {}
    foreach inst $members {
      lappend piece $inst
      if {[llength $piece] >= $piece_length && ![string match *u_stage1* [$inst getName]]} {
        lappend pieces [list $x $y $piece]
        set piece {}
      }
    }
    if {[llength $piece]} {
      lappend pieces [list $x $y $piece]
    }
  }
  return $pieces
}

set chain_order {}
foreach clock [lsort -unique [dict values $scan_chains]] {
  set chains {}
  foreach {chain chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend chains $chain
    }
  }
  if {![dict exists $segments $clock]} {
    error "no registers on $clock for chains $chains"
  }
  set strips [split_by_count [lsort -real -index 0 [cut_segments [dict get $segments $clock]]] [llength $chains]]
  foreach chain $chains strip $strips {
    lassign [split_by_count [lsort -real -index 0 $strip] 2] west east
    set order {}
    foreach segment [concat [serpentine $west 1] [serpentine $east 0]] {
      lappend order {*}[lindex $segment 2]
    }
    dict set chain_order $chain $order
  }
}
foreach clock [dict keys $segments] {
  if {$clock ni [dict values $scan_chains]} {
    error "registers on $clock have no scan chain"
  }
}

# stitching
proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}
proc remove_tie {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[regexp {^sg13g2_buf_} $master]} {
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream ne "NULL"} {
      remove_tie $upstream
    }
  }
}
set report [open $build/scan_chains.txt w]
puts $report "# written by flow/scan_stitch.tcl: registers of each chain in shift order, from scan_in to scan_out"
foreach chain [lsort -integer [dict keys $chain_order]] {
  set order [dict get $chain_order $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set source [$input getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set source [output_net $inst]
  }

  # the RTL ties scan_out low until the chain drives it, through a tie cell and any buffers after it
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_tie $tied
  }
  $output connect $source

  puts $report "chain $chain [dict get $scan_chains $chain] [llength $order]"
  foreach inst $order {
    puts $report [$inst getName]
  }
  puts "scan: chain $chain on [dict get $scan_chains $chain], [llength $order] registers"
}
close $report
