# pins that the floorplan does not fix, by side
proc side_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {FIRM LOCKED}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

# cir_ pins sit on the north edge between the ring column and the CIR macro
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set column_east 0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] \
    $ring_master { set column_east [expr {max($column_east, [$box xMax])}] } \
    $cir_master { set cir_west [$box xMin] }
}
set north_from [expr {$column_east / double($dbu) + $macro_halo}]
set north_to [expr {$cir_west / double($dbu) - $macro_halo}]

set_io_pin_constraint -pin_names [side_pins [dict get $pin_sides west]] -region left:*
set_io_pin_constraint -pin_names [side_pins [dict get $pin_sides east]] -region right:*
set_io_pin_constraint -pin_names [side_pins [dict get $pin_sides south]] -region bottom:*
set_io_pin_constraint -pin_names [side_pins [dict get $pin_sides north]] -region top:$north_from-$north_to
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
