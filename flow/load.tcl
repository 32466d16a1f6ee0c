source flow/config.tcl
set build $::env(BUILD)
set top $::env(TOP)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# a constraint that matches nothing stops the stage
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
    error "$file: $warning"
  }
}

# worst and total negative setup slack of each path group, then the worst path of each
proc report_setup {file} {
  set groups {}
  foreach pin [sta::endpoints] {
    foreach group [concat [lmap clock [all_clocks] { get_name $clock }] {asynchronous {path delay}}] {
      set slack [sta::endpoint_slack $pin $group max]
      if {$slack < 1e29} {
        dict lappend groups $group $slack
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-14s %10s %10s %10s" group endpoints wns_ns tns_ns]
  dict for {group slacks} $groups {
    set tns 0.0
    foreach slack $slacks {
      set tns [expr {$tns + min(0.0, $slack)}]
    }
    set line [format "%-14s %10d %10.3f %10.3f" [string map {" " _} $group] [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] $tns]
    puts $out $line
    puts "setup: $line"
  }
  close $out
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} \
    >> $file
}

# worst and total negative slack of each path group, at each corner, for setup and hold
proc report_slack {file} {
  set groups [concat [lmap clock [all_clocks] { get_name $clock }] {asynchronous {path delay}}]
  set out [open $file w]
  puts $out [format "%-6s %-6s %-14s %10s %10s %10s" check corner group endpoints wns_ns tns_ns]
  foreach {check side} {setup max hold min} {
    foreach corner {slow fast} {
      foreach group $groups {
        set ends [sta::find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
        set tns 0.0
        foreach end $ends {
          set slack [sta::time_sta_ui [$end slack]]
          if {$slack >= 0} break
          set tns [expr {$tns + $slack}]
        }
        set line [format "%-6s %-6s %-14s %10d %10.3f %10.3f" $check $corner [string map {" " _} $group] \
          [llength $ends] $worst $tns]
        puts $out $line
        puts "slack: $line"
      }
    }
  }
  close $out
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {fanout capacitance slew} >> $file
  }
}

# extraction with the kit's nominal rules; each corner takes its spread of capacitance
proc extract_corners {prefix rules spread} {
  if {[llength $spread] % 2 || ![string is double -strict [lindex $spread 1]]} {
    error "capacitance spread '$spread' is not a list of corners and scales"
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $prefix.spef
  set spef [open $prefix.spef]
  set text [read $spef]
  close $spef
  foreach {corner scale} $spread {
    set spef [open ${prefix}_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
