source flow/load.tcl
source flow/config_route.tcl

# Two passes on the routed database: func with the flow's constraints (setup, slew, capacitance and hold), then
# shift with the shift-mode constraints, for hold alone. On 5c6b718's route the shift-mode crossings from
# u_reg_cdc.status_snapshot to status_hclk, which func mode does not time, missed hold by up to 0.105 ns at the
# slow corner after extraction: both registers hang on core_clk in shift mode, 0.78 ns apart.
set mode $::env(ECO_MODE)
set source_db $::env(ECO_IN)
set result $::env(ECO_OUT)
if {$mode ni {func shift}} {
  error "ECO_MODE is '$mode', not func or shift"
}
read_db $build/$source_db.odb
set ::clock_tree_built 1
read_constraints constraints/[expr {$mode eq "func" ? "flow" : "shift"}].sdc
source flow/rc.tcl
source flow/repair_tools.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The flow's own extraction of the input database. Sign-off's parasitics belong to the database that it signed,
# never this stage's input: a build folder that held release 1.1's sign-off run gave 9061d2a's func pass
# release 1.1's parasitics on a different netlist, and it read setup at -1.461 ns against -0.334 ns.
foreach corner {slow fast} {
  read_spef -corner $corner $build/${source_db}_$corner.spef
}
puts "eco: $mode mode, parasitics of the flow's extraction"

# Port budgets count from each clock's mean arrival over its registers, and sign-off holds the registers on port
# paths within 500 ps of it (3% of the period or 500 ps, with macros). The tree builder hangs a few of them, such
# as the end of a scan chain among the status counters, on leaves far ahead of the mean, and core_clk's tree is
# otherwise left as built. A func pass gives each port register more than 0.35 ns ahead of the mean on this
# extraction a string of buf_2 stages of its own at its clock pin, about 0.1 ns each, as many as bring it nearest
# the mean, within the setup slack of its launches less 0.3 ns. Hold repair below then takes the paths into it.
set port_pads {}
if {$mode eq "func"} {
  source flow/clock_tools.tcl
  report_port_arrivals input $func_constant_ports
  set port_pads [plan_port_pads $func_constant_ports 0.35 0.3 0.1]
}

proc misses {} {
  return [dict create \
    setup [expr {min(0.0, [sta::worst_slack -max])}] \
    hold [expr {min(0.0, [sta::worst_slack -min])}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}
set before [misses]
puts "eco: before $before"

# a clean database passes through unchanged
set clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before slew] == 0 \
  && [dict get $before capacitance] == 0}]
if {$clean && ![dict size $port_pads]} {
  puts "eco: nothing to repair"
  write_db $build/$result.odb
  write_def $build/$result.def
  write_verilog -remove_cells $fill_cells $build/$result.v
  foreach {corner scale} $rc_spread {
    file copy -force $build/${source_db}_$corner.spef $build/${result}_$corner.spef
  }
  exit
}

# what each cell and net looked like before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets [$net getName] [net_pins $net]
}

# repairs on the routed database, with the layers and room of the route stage
set_route_layers
global_route -start_incremental

dict for {name count} $port_pads {
  pad_pin [[$block findInst $name] findITerm CLK] $count sg13g2_buf_2 eco_port_pad_$result
}
puts "eco: [dict size $port_pads] port registers given clock strings of their own,\
  [tcl::mathop::+ 0 {*}[dict values $port_pads]] buffers in all"
if {$mode eq "func" && !$clean} {
  puts "eco: [buffer_weak_drivers eco_drv_buf] drivers buffered"
  puts "eco: [buffer_slow_drivers eco_slow_buf 0.8] slow drivers on violating paths buffered"
  repair_design
  repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
}

# Hold is repaired to 0.03 ns on this extraction, not to the 0.1 ns of the stages before the route, so that a
# pass takes only the paths that its own edits or the route left short: sign-off passes a route that the flow's
# extraction reads at +0.04 ns, and the buffers for every path between 0.03 and 0.1 ns (about 150 endpoints on
# this floorplan) congest the incremental route's guides, which stops the detailed router (DRT-0352).
set margin 0.03
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $margin
set_dont_use $hold_cells

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved are routed again; the resizer has already taken the wires of some of them
set changed_nets 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
      set changed 1
    }
  }
  if {!$changed} continue
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $changed_nets nets changed, $rerouted of them still wired and unwired here"
# The global router restores every other net from its guides, which are wider than the wires, so on flow4's
# route the incremental pass ended in overflow (GRT-0116) around 22 hold buffers; the detailed router, which
# sees the real wires, takes what overflows.
global_route -end_incremental -allow_congestion -congestion_report_file $build/${result}_congestion.rpt

# Each detailed_route call redoes pin access and track assignment for the whole block, so an antenna round
# costs as much as the first route (about 20 minutes on flow2's ECO). Diodes placed from the global route before
# it, most likely by moving cells whose wires were kept, left the router's first pass with 13,849 violations, and it
# stopped on pins without access (DRT-1231), so they go in after the route, as in the route stage.

set route_args [list -droute_end_iter $drt_iterations -or_seed 1 -verbose 1 -output_drc $build/${result}_drc.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -iterations 1
  check_placement -verbose
  detailed_route {*}$route_args
}
filler_placement $fill_cells
check_placement -verbose
global_connect
puts "eco: [drt::detailed_route_num_drvs] violations from the router"

write_db $build/$result.odb
write_def $build/$result.def
write_verilog -remove_cells $fill_cells $build/$result.v

# the result, with the flow's extraction of the edited layout; on flow2's ECO the spread read "e" by this
# point, though nothing in this script sets it, so the settings are read again
source flow/config_route.tcl
extract_corners $build/$result $rcx_rules $rc_spread
puts "eco: after [misses]"
if {$mode eq "func"} {
  report_port_arrivals $result $func_constant_ports
}
report_slack $build/${result}_slack.rpt
