# routed length of each listed net on each layer, in um, for scripts/rc_fit.py
read_db $::env(DB)
set file [open $::env(NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
# the report takes the nets in parts
set report ""
for {set first 0} {$first < [llength $names]} {incr first 500} {
  utl::redirectStringBegin
  report_wire_length -net [lrange $names $first [expr {$first + 499}]] -detailed_route -verbose
  append report [utl::redirectStringEnd]
}
set out [open $::env(OUT) w]
set net ""
foreach line [split $report "\n"] {
  if {[regexp {Net (\S+) detailed route wire length} $line -> net]} {
    set net [string map {\\ {}} $net]
  } elseif {[regexp {Layer (\S+):\s+([0-9.]+)um} $line -> layer length] && $net ne ""} {
    puts $out "$net,$layer,$length"
  }
}
close $out
