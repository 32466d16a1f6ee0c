# hand-off corners, named as sign-off names them, with the flow's capacitance scale for each
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set view_corners [dict create \
  slow_1p08V_125C [list libs $slow_libs rc_scale [dict get $rc_spread slow]] \
  typ_1p20V_25C [list libs $typ_libs rc_scale 1.0] \
  fast_1p32V_m40C [list libs $fast_libs rc_scale [dict get $rc_spread fast]]]
