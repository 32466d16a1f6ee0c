# worst setup paths of core_clk at the slow corner, or hold paths at the fast one, for scripts/estimate_compare.py
source flow/load.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set check $::env(CHECK)
set corner [dict get {setup slow hold fast} $check]
set side [dict get {setup max hold min} $check]
read_spef -corner $corner $::env(SPEF)

# the endpoints given, else the worst ones
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set file [open $::env(ENDPOINTS)]
  set endpoints [split [string trim [read $file]] "\n"]
  close $file
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -to [get_pins $endpoints] \
    -group_path_count [llength $endpoints] -endpoint_path_count 1]
  if {[llength $ends] != [llength $endpoints]} {
    error "[llength $endpoints] endpoints given, [llength $ends] paths found"
  }
} else {
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -path_group core_clk \
    -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack]
}

# endpoint, slack, required time, launch arrival at the start point, arrival, then the path's pins
set out [open $::env(OUT) w]
foreach end $ends {
  set path [$end path]
  set start [$path start_path]
  set pins [lmap pin [lreverse [$path pins]] { get_full_name $pin }]
  puts $out [format "%s,%.4f,%.4f,%.4f,%.4f,%s" [get_full_name [[$end vertex] pin]] \
    [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_required_time]] \
    [sta::time_sta_ui [$start arrival]] [sta::time_sta_ui [$path arrival]] [join $pins " "]]
}
close $out
puts "paths: [llength $ends] written to $::env(OUT)"
