source flow/config.tcl
source flow/config_route.tcl
source flow/config_views.tcl
set views $::env(VIEWS)
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

# the hand-off netlist, parasitics and constraints alone, in a fresh session
foreach lib [dict get $view_corners $corner libs] {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
sta::redirect_string_begin
read_sdc $views/${top}_${mode}_$corner.sdc
set messages [sta::redirect_string_end]
if {[regexp {(?:Warning|Error)[^\n]*} $messages problem]} {
  error "${top}_${mode}_$corner.sdc: $problem"
}
read_spef $views/${top}_$corner.spef

# worst setup and hold, with the cells at both ends of each worst path
set out [open $report w]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $check path is timed in $mode at $corner"
  }
  set worst [lindex $ends 0]
  set start [[[$worst path] start_path] pin]
  set end [[$worst path] pin]
  set sram 0
  foreach pin [list $start $end] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [[$instance cell] name] in $sram_masters} {
      set sram 1
    }
  }
  set line [format "%s %s %s %.6f %s %s %d" $mode $corner $check [sta::time_sta_ui [$worst slack]] \
    [get_full_name $start] [get_full_name $end] $sram]
  puts $out $line
  puts "readback: $line"
}
close $out
report_checks -path_delay min_max -format full_clock_expanded > [file rootname $report].paths
