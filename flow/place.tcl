source flow/load.tcl
read_db $build/2_pdn.odb
read_constraints constraints/flow.sdc
source $platform_dir/setRC.tcl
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

global_placement -timing_driven -density $place_density

# the legalizer reads partial blockages as hard, so they guide only the global placer
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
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
