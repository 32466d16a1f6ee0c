# cell area of one database by origin, for the area table of scripts/area_table.py
set database $::env(DB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instance names that the synthesized netlist already has
set synth_names [dict create]
set names [open $::env(SYNTH_NAMES)]
foreach name [split [read $names] "\n"] {
  if {$name ne ""} {
    dict set synth_names $name 1
  }
}
close $names

# origin by the name each tool gives its cells; a synthesized cell is sized in place
proc origin {inst master synth_names} {
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match *fill* $cell] || [string match *decap* $cell]} { return fill }
  if {[string match *antenna* $cell]} { return diode }
  if {[string match TAP_* $name] || [string match *tap* $cell]} { return tap }
  if {[dict exists $synth_names $name]} { return synthesized }
  foreach {pattern kind} {
    clkbuf* clock_tree clkload* clock_tree delaybuf* clock_tree clone* timing_clone
    hold* hold input* port_buffer output* port_buffer
    place* repair_design rebuffer* timing_rebuffer split* timing_split wire* repair_design
    gate_clone* timing_clone
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  return other
}

set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [origin $inst $master $synth_names]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $kind
  if {![dict exists $area $kind]} {
    dict set area $kind 0.0
  }
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}
foreach kind [lsort [dict keys $count]] {
  puts [format "area: %s %d %.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
