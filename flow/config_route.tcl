# clock tree, within the kit's fanout limit of 8 at leaves and root
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_fanout_limit 8
set cts_split_buffer sg13g2_buf_8
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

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

# ECO: signoff's parasitics by flow corner, when a signoff run has left them
set signoff_parasitics {
  slow build/signoff/hrp_demod/parasitics/slow_1p08V_125C.spef
  fast build/signoff/hrp_demod/parasitics/fast_1p32V_m40C.spef
}
