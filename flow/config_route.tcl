# clock tree, within the kit's fanout limit of 8 at leaves and root
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_fanout_limit 8
set cts_split_buffer sg13g2_buf_8
# the ports that functional mode holds constant (constraints/func.sdc); the flow's constraints time them
set func_constant_ports {test_mode scan_en}
set hold_margin 0.1
# Hold at global route keeps the placement stages' margin; the ECO repairs what extraction shows. On fd7d29b's
# clock trees the fast-corner estimate put 10,463 endpoints below 0.25 ns, 1,799 below 0.15 ns and 255 below
# 0.1 ns (nearly every short register-to-register path lies between 0.15 and 0.25 ns). A margin of 0.25 ns had
# added 4,654 cells when the resizer's reroute overflowed in the combiner (GRT-0232); 0.15 ns added 1,596,
# which moved cells up to 161 um in legalization and pushed the crossbar's row wires into detours: setup
# went from -0.628 ns after repair to -2.329 ns at the end of the stage (u_combiner.wb_data[53], 285 um between
# its pins, 0.37 pF). On 882bbb8's route, with 0.1 ns here, the ECO found 656 hold endpoints and 22 buffers
# repaired them.
set hold_margin_route 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# global route: signals on Metal2 to Metal5, with room kept on Metal2 and Metal3 for pin access; the ECO's
# incremental route reads the same. At 0.65 and 0.5 the router started with a sixth fewer violations, but the
# reroute after repair overflowed on the frozen netlist.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.15}
proc set_route_layers {} {
  global signal_layers route_adjustments
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# antennas
set antenna_cell sg13g2_antennanp
set antenna_iterations 5

# detailed route and fill; decap cells break the kit's M1.b, so fill is plain
set drt_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# layout picture
set image_height 800

# extraction; the kit's rules are nominal, so each corner takes the spread of its min and max sets on capacitance
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_spread {slow 1.12 fast 0.88}
