# Wire parasitics of the placement and global-route estimates. The platform's per-um values are kept for
# vias, and each corner's layer capacitance is scaled from a comparison with extraction on 16d86ab's route
# (run record "Global-route estimate against extraction"): nets of over 600 um on the worst setup paths carried 1.56 times the estimated
# capacitance at the slow corner, while nets under 50 um, which set most hold paths, carried 0.6 to 0.8 times
# it. So the slow estimate leans high for setup and the fast one low for hold.
source $platform_dir/setRC.tcl
set rc_estimate_scale {slow 1.35 fast 0.70}

set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {corner scale} $rc_estimate_scale {
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {line kind resistance capacitance} [regexp -all -inline -line \
    {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $rc_text] {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
