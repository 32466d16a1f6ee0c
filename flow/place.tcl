source flow/load.tcl
read_db $build/2_pdn.odb
read_constraints constraints/flow.sdc
source flow/rc.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# legal macros, and every endpoint constrained, before any time is spent
proc check_unconstrained {{exempt {^$}}} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set report [utl::redirectStringEnd]
  set unconstrained {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint] && ![regexp $exempt $endpoint]} {
      lappend unconstrained $endpoint
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
}

# scan inputs stay open until the chains are stitched
check_unconstrained {/SCD$}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
check_supplies

global_placement -skip_io -density $place_density -overflow 0.3
source flow/scan_stitch.tcl
source flow/pins.tcl

# The combiner's crossbar, the window registers and the 48:1 selects behind them, crowds Metal2 at
# the first placement. The box that it takes then is held to a lower density for the second.
set crossbar_registers {u_combiner.g_window*row_q*}
set crossbar_density 0.7
set crossbar {}
foreach inst [$block getInsts] {
  if {[string match $crossbar_registers [$inst getName]]} {
    lappend crossbar $inst
  }
}
if {![llength $crossbar]} {
  error "no crossbar registers match $crossbar_registers"
}
set frontier $crossbar
set seen [dict create]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach input [[$output getNet] getITerms] {
        set sink [$input getInst]
        if {![$input isInputSignal] || [[$sink getMaster] isSequential] || [[$sink getMaster] isBlock] || [dict exists $seen [$sink getName]]} continue
        dict set seen [$sink getName] 1
        lappend next $sink
      }
    }
  }
  lappend crossbar {*}$next
  set frontier $next
}

set xs {}
set ys {}
foreach inst $crossbar {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.1 * [llength $xs])}]
set high [expr {int(0.9 * [llength $xs])}]
set crossbar_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
create_blockage -max_density [expr {int(100 * $crossbar_density)}] -region $crossbar_box
puts [format "crossbar: %d cells, box %.0f %.0f %.0f %.0f um at density %.2f" [llength $crossbar] {*}$crossbar_box $crossbar_density]

global_placement -timing_driven -density $place_density

# the legalizer reads partial blockages as hard, so they guide only the global placer
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# The placer leaves clock gates beside their enable logic, up to 750 um from the registers that they clock.
# Each gate goes to the middle of its registers, so that its branch of the tree starts there.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr gates
}
puts "place: $gates clock gates moved to their registers"

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
# rebuffering strings chains of dozens of buffers on side paths here, so setup repair sizes, swaps and clones only
repair_timing -setup -skip_last_gasp -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the grid
global_connect
check_supplies

# the stitched chains and port buffers leave no endpoint unconstrained
estimate_parasitics -placement
check_unconstrained

report_setup $build/3_place_setup.rpt
report_design_area

write_db $build/3_place.odb
save_image -width 1600 $build/3_place.png
