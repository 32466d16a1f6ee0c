source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $top
read_constraints constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  set core_size $::env(CORE_SIZE)
}
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_x * 2 + $core_width}]
set die_height [expr {$core_y * 2 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ring column on the west edge
set ring_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ring_master} continue
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    error "ring macro [$inst getName] has no bank index in its name"
  }
  dict set ring_banks $index $inst
}
if {[lsort -integer [dict keys $ring_banks]] ne {0 1 2 3 4 5 6 7}} {
  error "ring banks found: [dict keys $ring_banks], expected 0 to 7"
}
set ring_master_db [[ord::get_db] findMaster $ring_master]
set bank_width [microns [$ring_master_db getWidth]]
set bank_height [microns [$ring_master_db getHeight]]
set pair_height [expr {2 * $bank_height + $ring_channel}]
set column_height [expr {4 * $pair_height + 3 * $ring_pair_gap}]
set column_y [expr {$core_y + round(($core_height - $column_height) / 2 / $row_height) * $row_height}]
set column_x $core_x
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set low_y [expr {$column_y + $pair * ($pair_height + $ring_pair_gap)}]
  set high_y [expr {$low_y + $bank_height + $ring_channel}]
  place_macro -macro_name [[dict get $ring_banks $pair] getName] \
    -location [list $column_x $low_y] -orientation $ring_orient_low
  place_macro -macro_name [[dict get $ring_banks [expr {$pair + 4}]] getName] \
    -location [list $column_x $high_y] -orientation $ring_orient_high
  lappend channels [list [expr {$low_y + $bank_height}] $high_y]
}
set column_right [expr {$column_x + $bank_width}]

# CIR macro on the north edge, centred over the logic east of the ring column
set cir_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $cir_master} {
    lappend cir_insts $inst
  }
}
if {[llength $cir_insts] != 1} {
  error "expected one $cir_master, found [llength $cir_insts]"
}
set cir [lindex $cir_insts 0]
set cir_width [microns [[$cir getMaster] getWidth]]
set cir_height [microns [[$cir getMaster] getHeight]]
set east_middle [expr {($column_right + $core_x + $core_width) / 2}]
set cir_x [expr {round(($east_middle - $cir_width / 2) / $site_width) * $site_width}]
set cir_y [expr {$core_y + $core_height - $cir_height}]
place_macro -macro_name [$cir getName] -location [list $cir_x $cir_y] -orientation $cir_orient

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat [dict values $ring_banks] [list $cir]] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# the ring channels keep room for the ring's own registers
foreach channel $channels {
  lassign $channel bottom top
  create_blockage -max_density [expr {int(100 * $channel_density)}] -region \
    [list $column_x [expr {$bottom + $macro_halo}] [expr {$column_right + $macro_halo}] [expr {$top - $macro_halo}]]
}

# sample bus at the mouth of each channel
set pin_depth 1.0
set pin_thickness 0.3
set track 0.42
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channels $pair] bottom top
  set span_bottom [expr {$bottom + $macro_halo}]
  set step [expr {($top - $bottom - 2 * $macro_halo) / 16.0}]
  for {set bit 0} {$bit < 16} {incr bit} {
    set y [expr {round(($span_bottom + ($bit + 0.5) * $step) / $track) * $track}]
    place_pin -pin_name "smp_data\[[expr {16 * $pair + $bit}]\]" -layer $pin_layer_horizontal \
      -location [list 0 $y] -pin_size [list $pin_depth $pin_thickness] -force_to_die_boundary
  }
}

# clock pins
set middle_gap [expr {$column_y + 2 * $pair_height + 1.5 * $ring_pair_gap}]
place_pin -pin_name smp_clk -layer $pin_layer_horizontal -location [list 0 [expr {round($middle_gap / $track) * $track}]] \
  -pin_size [list $pin_depth $pin_thickness] -force_to_die_boundary
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list [expr {round($die_width / 2 / $site_width) * $site_width}] 0] \
  -pin_size [list $pin_thickness $pin_depth] -force_to_die_boundary
place_pin -pin_name hclk -layer $pin_layer_horizontal \
  -location [list $die_width [expr {round($die_height / 2 / $track) * $track}]] \
  -pin_size [list $pin_depth $pin_thickness] -force_to_die_boundary

source flow/pins.tcl

write_db $build/1_floorplan.odb
