source flow/load.tcl
read_db $build/1_floorplan.odb
read_constraints constraints/flow.sdc

# scan flops in place of every register; the kit's scan_replace must run before the power grid exists
scan_replace

set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable
}
set scan_masters [dict values $scan_cells]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [dict keys $scan_cells]} {
    error "[$inst getName] ($master) has no scan equivalent after scan_replace"
  }
  if {$master ni $scan_masters} continue
  [$inst findITerm SCE] connect $enable
  incr count
}
puts "scan: $count scan flops on $scan_enable"

write_db $build/1_scan.odb
