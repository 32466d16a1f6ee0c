source flow/config.tcl
set build $::env(BUILD)
set top $::env(TOP)

read_db $build/7_eco.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$top.lef
