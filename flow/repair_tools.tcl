# Repairs that the resizer's own commands leave out. Sourced by the global-route and ECO stages.

# A driver whose slew or capacitance misses on its routed or globally routed wire gets a buffer beside it. The
# resizer estimates each net from its Steiner tree, not from its routed wire, so it saw nothing wrong with a
# detoured net and a gate that has no larger size: on 2101841's route u_combiner.wb_data[49] ran 1,505 um (890 um
# of it on Metal5) between pins 300 um apart, and its o21ai_1 drove 0.33 pF with a 4.96 ns slew; the stage left it
# so and setup ended at -0.286 ns on it.
set eco_buffer_cell sg13g2_buf_4
proc buffer_weak_drivers {prefix} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} continue
    set net [get_nets -quiet -of_objects $pin_object]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$db_net getName] $iterm
      }
    }
  }
  return [buffer_drivers $drivers $prefix]
}

# A driver on a setup-violating path whose slew at the slow corner exceeds the limit gets a buffer beside it: a
# gate with no larger size in the kit and a long wire, which the resizer neither sizes nor buffers with
# -skip_buffering. On 5c6b718's route the func ECO ended at -0.059 ns with all five violating paths through one
# sg13g2_xor2_1 (_67272_, 1.23 ns slew) in u_fetch's window address logic.
proc buffer_slow_drivers {prefix slew_limit} {
  set drivers {}
  foreach end [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
    -sort_by_slack] {
    if {[sta::time_sta_ui [$end slack]] >= 0} break
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      if {[get_property $pin slew_max] <= $slew_limit} continue
      set db_pin [sta::sta_to_db_pin $pin]
      dict set drivers [[$db_pin getNet] getName] $db_pin
    }
  }
  return [buffer_drivers $drivers $prefix]
}

# a buffer beside each driver of a {net driver} list, kept out of the resizer's removal
proc buffer_drivers {drivers prefix} {
  global eco_buffer_cell
  set inserted {}
  dict for {name iterm} $drivers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set buffer ${prefix}_[llength $inserted]
    insert_buffer -buffer_cell $eco_buffer_cell -net [get_nets $name] -buffer_name $buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "repair: buffer $buffer after [$inst getName] ([[$inst getMaster] getName]) on $name"
    lappend inserted $buffer
  }
  if {[llength $inserted]} {
    set_dont_touch [get_cells $inserted]
  }
  return [llength $inserted]
}
