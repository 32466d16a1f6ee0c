source flow/config.tcl
source flow/config_route.tcl
source flow/config_views.tcl
set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
set cases tests/views_top

proc result {name passed detail} {
  global report
  set line [format "%s %s %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  puts $report $line
  puts "macro: $line"
}

# the block as a macro in a small top, from its LEF and Liberty alone
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$top.lef
read_liberty [lindex [dict get $view_corners $corner libs] 0]
read_liberty $views/${top}_$corner.lib
read_verilog $cases/views_top.v
link_design views_top
read_sdc $cases/views_top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# die with room for the top's register east of the block
set die_width [expr {ceil(($width + 300.0) / 0.48) * 0.48}]
set die_height [expr {ceil(($height + 200.0) / 3.78) * 3.78}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 9.6 7.56 [expr {$die_width - 9.6}] [expr {$die_height - 7.56}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

place_macro -macro_name u_demod -location {96.0 98.28} -orientation R0
place_pins -hor_layers Metal3 -ver_layers Metal2
set macro [$block findInst u_demod]
set register_inst [$block findInst u_valid_reg]
$register_inst setLocation [expr {round(($width + 180.0) * $dbu)}] [expr {round($height / 2 * $dbu)}]
$register_inst setPlacementStatus PLACED
detailed_placement
set legal [expr {![catch {check_placement -verbose}]}]

# legal: inside the die, on the manufacturing grid, clear of the register, and passed by check_placement
set box [$macro getBBox]
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set register [$register_inst getBBox]
set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] \
  && [$box yMax] <= [$die yMax]}]
set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
set clear [expr {[$register xMin] >= [$box xMax] || [$register xMax] <= [$box xMin] \
  || [$register yMin] >= [$box yMax] || [$register yMax] <= [$box yMin]}]
result placement [expr {$inside && $on_grid && $clear && $legal && [$macro getPlacementStatus] ne "NONE"}] \
  [format "u_demod at (%.2f, %.2f) %s, %.2f x %.2f um, inside %d, on grid %d, clear of u_valid_reg %d, legal %d" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$macro getOrient] $width $height \
    $inside $on_grid $clear $legal]

# pins of the LEF against the routed database, shape by shape
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(VIEWS_SOURCE).odb
set source_block [[$source_db getChip] getBlock]
set shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      dict lappend shapes [$mterm getName] [list [[$geometry getTechLayer] getName] [$geometry xMin] \
        [$geometry yMin] [$geometry xMax] [$geometry yMax]]
    }
  }
}
set matched 0
set missing {}
foreach bterm [$source_block getBTerms] {
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach geometry [$bpin getBoxes] {
      lappend expected [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] \
        [$geometry xMax] [$geometry yMax]]
    }
  }
  set name [$bterm getName]
  if {[dict exists $shapes $name] && [lsort [dict get $shapes $name]] eq [lsort $expected]} {
    incr matched
  } else {
    lappend missing $name
  }
}
set extra [llength [lmap name [dict keys $shapes] { expr {[$source_block findBTerm $name] eq "NULL" ? $name : [continue]} }]]
result pins [expr {![llength $missing] && !$extra}] \
  "[llength [$master getMTerms]] LEF pins, $matched of [llength [$source_block getBTerms]] database pins with equal shapes and layers, $extra unknown[expr {[llength $missing] ? ", differing: [lrange $missing 0 9]" : ""}]"

# whole-block obstructions on Metal1 to Metal5, none over a TopMetal1 pin
set covered {}
set over_pins 0
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 && [$obstruction xMax] >= [$master getWidth] \
    && [$obstruction yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
  if {$layer eq "TopMetal1"} {
    foreach {name pin_shapes} $shapes {
      foreach shape $pin_shapes {
        lassign $shape pin_layer x0 y0 x1 y1
        if {$pin_layer eq $layer && [$obstruction xMin] < $x1 && [$obstruction xMax] > $x0 \
          && [$obstruction yMin] < $y1 && [$obstruction yMax] > $y0} {
          incr over_pins
        }
      }
    }
  }
}
set covered [lsort -unique $covered]
set routing {Metal1 Metal2 Metal3 Metal4 Metal5}
set blocked [expr {[lsort [lmap layer $routing { expr {$layer in $covered ? $layer : [continue]} }]] eq [lsort $routing]}]
result obstruction [expr {$blocked && !$over_pins && "TopMetal1" ni $covered && "TopMetal2" ni $covered}] \
  "whole block obstructed on [join $covered {, }], $over_pins obstructions over TopMetal1 pins"

# the chip's TopMetal2 straps join the block's TopMetal1 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 40.0 -offset 20.0
define_pdn_grid -name block -macro -instances u_demod -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
set cuts {}
foreach net {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [[[$wire getBlockVia] getBottomLayer] getName] eq "TopMetal1" \
        && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] \
        && [$wire yMax] <= [$box yMax]} {
        incr count
      }
    }
  }
  dict set cuts $net $count
}
set joined 1
set grid_problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend grid_problems "$net: $message"
  }
  if {[llength $grid_problems] || [dict get $cuts $net] == 0} {
    set joined 0
  }
}
result supply $joined "TopVia2 arrays on the block's pins: VDD [dict get $cuts VDD], VSS [dict get $cuts VSS][expr {[llength $grid_problems] ? ", [join $grid_problems {; }]" : ""}]"

# timing through the Liberty's arcs: a setup and hold check at an input pin, and clock-to-output into the
# top's register
proc path_result {name ends} {
  if {![llength $ends]} {
    result $name 0 "no path"
    return
  }
  set end [lindex $ends 0]
  result $name 1 [format "slack %.4f ns, %s to %s" [sta::time_sta_ui [$end slack]] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
}
foreach {check side} {setup max hold min} {
  path_result input-$check [find_timing_paths -path_delay $side -from [get_ports sfd] -to [get_pins u_demod/cir_sfd]]
  path_result output-$check [find_timing_paths -path_delay $side -through [get_pins u_demod/mac_valid] \
    -to [get_pins u_valid_reg/D]]
}
set arcs [llength [join [get_timing_edges -of_objects [get_cells u_demod]]]]
result arcs [expr {$arcs > 0}] "$arcs timing arcs on u_demod"

# clock-to-output of mac_valid, which each corner's model must give on its own
set latest ""
set vertex [lindex [[lindex [get_pins u_demod/mac_valid] 0] vertices] 0]
foreach edge {rise fall} {
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set arrival [sta::time_sta_ui [[$paths next] arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
}
result clock-to-output [expr {$latest ne ""}] [format "%s ns" [expr {$latest eq "" ? "none" : [format %.4f $latest]}]]

report_checks -path_delay min_max -through [get_pins u_demod/*] -format full_clock_expanded \
  > [file rootname $::env(REPORT)].paths
close $report
