source flow/config.tcl
set build $::env(BUILD)
set top $::env(TOP)
set corner $::env(CORNER)

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/7_eco.odb
read_spef $build/7_eco_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS)/timing_model.sdc
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS)/${top}_$corner.lib
