# global-route guide length and routed wire length of the listed nets, in um
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

set out [open $::env(OUT) w]
set guides {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name not found in $::env(DB)"
  }
  # a guide box is a run of gcells along its layer's direction
  set guide 0.0
  foreach guide_box [$net getGuides] {
    set box [$guide_box getBox]
    set guide [expr {$guide + max([$box dx], [$box dy])}]
  }
  dict set guides [$net getName] [expr {$guide / $dbu}]
}

# routed length as the router's report gives it
set wires {}
if {[llength [dict keys $guides]]} {
  utl::redirectStringBegin
  report_wire_length -net [dict keys $guides] -detailed_route
  set report [utl::redirectStringEnd]
  foreach {line net length} [regexp -all -inline {Net (\S+) detailed route wire length: ([0-9.]+)um} $report] {
    dict set wires $net $length
  }
}
dict for {net guide} $guides {
  set wire [expr {[dict exists $wires $net] ? [dict get $wires $net] : 0.0}]
  puts $out [format "%s,%.1f,%.1f" [string map {\\ {}} $net] $guide $wire]
}
close $out
