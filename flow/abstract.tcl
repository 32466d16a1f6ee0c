source flow/config.tcl
set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS)
set top $::env(TOP)

read_db $source.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the lines of one layer's obstruction, and the text without them
proc split_obstruction {text layer} {
  set kept {}
  set taken {}
  set section ""
  foreach line [split $text "\n"] {
    if {$line eq "  OBS"} {
      set section obs
    } elseif {$section eq "obs" && $line eq "    LAYER $layer ;"} {
      set section layer
    } elseif {$section eq "layer" && ![string match "     RECT *" $line]} {
      set section done
    }
    if {$section eq "layer"} {
      lappend taken $line
    } else {
      lappend kept $line
    }
  }
  return [list $kept $taken]
}

# a rectangle less another, as up to four rectangles
proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cut_y0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cut_y0]
  }
  if {$cut_y1 < $y1} {
    lappend pieces [list $x0 $cut_y1 $x1 $y1]
  }
  set middle_y0 [expr {max($y0, $cut_y0)}]
  set middle_y1 [expr {min($y1, $cut_y1)}]
  if {$cut_x0 > $x0} {
    lappend pieces [list $x0 $middle_y0 $cut_x0 $middle_y1]
  }
  if {$cut_x1 < $x1} {
    lappend pieces [list $cut_x1 $middle_y0 $x1 $middle_y1]
  }
  return $pieces
}

# TopMetal1 outside the supply pins
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set die [$block getDieArea]
set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach pin $pins {
  set pieces [concat {*}[lmap piece $pieces { subtract $piece $pin }]]
}
set outside_lines [list "    LAYER TopMetal1 ;"]
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $pieces]]] {
  lappend outside_lines [format "     RECT  %s ;" [join [lmap value $piece { expr {$value / double($dbu)} }]]]
}

# gate and diffusion area behind each signal pin, from the cells' and SRAMs' LEF, so that the chip's antenna
# check sees what the pin drives inside the block
set cell_areas {}
foreach path [concat [list $cell_lef] $sram_lefs] {
  set file [open $path]
  set master ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      continue
    }
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.eE+-]+)} $line -> kind value]} {
      dict set cell_areas $master/$pin $kind [expr {$value + ([dict exists $cell_areas $master/$pin $kind] \
        ? [dict get $cell_areas $master/$pin $kind] : 0.0)}]
    }
  }
  close $file
}
set pin_areas {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set areas {GATE 0.0 DIFF 0.0}
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $cell_areas $key]} {
      dict for {kind value} [dict get $cell_areas $key] {
        dict set areas $kind [expr {[dict get $areas $kind] + $value}]
      }
    }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set pin_areas [$bterm getName] [list $layer $areas]
}

# the block's own wiring on each signal pin's net, by layer: routed length at the layer's width, the pin
# shape lying on the wire
set signal_nets [lmap name [dict keys $pin_areas] { [[$block findBTerm $name] getNet] getName }]
utl::redirectStringBegin
report_wire_length -net $signal_nets -detailed_route -verbose
set report [utl::redirectStringEnd]
set net_metal {}
set net ""
foreach line [split $report "\n"] {
  if {[regexp {Net (\S+) detailed route wire length} $line -> net]} {
    set net [string map {\\ {}} $net]
  } elseif {[regexp {^\s+Layer (\S+):\s+([0-9.]+)um$} $line -> layer length] && $net ne ""} {
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    dict set net_metal $net $layer [expr {$length * $width}]
  }
}
set partial 0
dict for {name value} $pin_areas {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] eq "NULL"} {
    dict set pin_areas $name [list {*}$value {}]
    continue
  }
  if {![dict exists $net_metal [$net getName]]} {
    error "no wire length reported for the net of pin $name"
  }
  dict set pin_areas $name [list {*}$value [dict get $net_metal [$net getName]]]
  incr partial
}

# Metal1 to Metal5 are obstructed over the whole block, so that the chip routes around it. The bloated writer
# covers TopMetal1 too, over the supply pins that the chip's TopMetal2 straps must reach, so TopMetal1 is
# obstructed only outside the pins.
set bloated $views/$top.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set file [open $bloated]
set text [read $file]
close $file
file delete $bloated
lassign [split_obstruction $text TopMetal1] lines whole
if {[llength $whole] != 2} {
  error "the bloated abstract has no single TopMetal1 obstruction to replace: $whole"
}
set end [lsearch -exact -start [lsearch -exact $lines "  OBS"] $lines "  END"]
set lines [linsert $lines $end {*}$outside_lines]
set with_areas {}
set pin ""
foreach line $lines {
  lappend with_areas $line
  regexp {^  PIN (\S+)$} $line -> pin
  if {$line eq "    USE SIGNAL ;" && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] layer areas metal
    dict for {metal_layer area} $metal {
      lappend with_areas [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $metal_layer]
    }
    if {[dict get $areas DIFF] > 0} {
      lappend with_areas [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $areas DIFF] $layer]
    }
    if {[dict get $areas GATE] > 0} {
      lappend with_areas "    ANTENNAMODEL OXIDE1 ;" \
        [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $areas GATE] $layer]
    }
  }
}
set lines $with_areas
set lef_text [join $lines "\n"]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lassign [split_obstruction $lef_text $layer] -> obstruction
  if {![regexp {^     RECT +0 0 [0-9.]+ [0-9.]+ ;$} [lindex $obstruction 1]]} {
    error "the abstract does not obstruct the whole of $layer"
  }
}
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n    DIRECTION INOUT ;\n    USE \[A-Z\]+ ;\n    PORT\n      LAYER TopMetal1 ;" $lef_text]} {
    error "the abstract has no TopMetal1 pin $net"
  }
}

set lef [open $views/$top.lef w]
puts -nonewline $lef $lef_text
close $lef
set gated [llength [lmap {name value} $pin_areas { expr {[dict get [lindex $value 1] GATE] > 0 ? $name : [continue]} }]]
puts "abstract: [llength $pins] TopMetal1 pin shapes, TopMetal1 obstructed in [llength $pieces] rectangles around them"
puts "abstract: gate area on $gated of [dict size $pin_areas] signal pins, wiring area on $partial"
