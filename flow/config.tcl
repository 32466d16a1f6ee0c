# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ring_master RM_IHPSG13_2P_256x16_c2_bm_bist
set cir_master RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_masters [list $ring_master $cir_master]

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lefs [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# synthesis
set synth_clock_ps 8333
set abc_driver sg13g2_buf_4
set abc_load 6.0
set kit_cells {sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_dfrbpq_1}
set clock_gate_cell sg13g2_slgcp_1
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set site CoreSite
set core_utilization 0.52
set core_aspect 1.5
# fixed at RTL freeze, where 52% at 1.5:1 of the frozen netlist gave this core (die 1340.16 x 2003.40 um)
set core_size {1320.00 1980.72}
set core_margin 10.0
set macro_halo 10.0
set ring_channel 70.0
set ring_pair_gap 20.0
set ring_orient_low MX
set ring_orient_high R0
set cir_orient R0
set channel_density 0.5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_sides {
  west  {smp_clk smp_rst_n smp_data* smp_valid smp_overflow}
  north {cir_*}
  east  {mac_* h* irq}
  south {core_clk core_rst_n test_mode scan_*}
}

# scan
set scan_cells {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 smp_clk
  7 hclk
}

# power grid
set rail_width 0.44
set m5_strap_width 4.0
set m5_strap_pitch 50.0
set tm1_strap_width 6.0
set rail_via_columns 4
set tm1_strap_pitch 100.0

# placement and routing layers
set signal_layers {Metal2 Metal5}
set place_density 0.62
# Slew and capacitance are repaired with room to spare before routing: on 16d86ab's route 145 pins broke the
# slew limit after extraction, and weak gates left to drive long wires set the worst placed paths.
set slew_margin 30
set cap_margin 20
# Wires over this length are buffered: on flow2's route the crossbar's row-to-lane OR and the window address
# path kept o21ai_1 and nand2_1 gates driving 0.14 to 0.19 pF, which timing repair cannot buffer.
set max_wire_length 300
