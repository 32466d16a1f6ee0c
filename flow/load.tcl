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
