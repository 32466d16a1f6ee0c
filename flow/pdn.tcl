source flow/load.tcl
read_db $build/1_scan.odb

# supplies, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Static drop at 150 mW (125 mA a rail on 2.2 mm2, 57 nA/um2), with the TopMetal1 pins as feeds:
#   Metal1 rail, 0.135 ohm/sq, 0.44 um wide, 3.78 um of row, 100 um between straps of its net:
#     57e-9 * 3.78 * 100^2 * 0.135 / (8 * 0.44) = 0.08 mV
#   TopMetal1 strap, 0.021 ohm/sq, 6 um wide, 100 um of core, chip straps taken 200 um apart:
#     57e-9 * 100 * 200^2 * 0.021 / (8 * 6) = 0.10 mV
# An SRAM draws a few mA, shared by its Metal5 straps, each under 50 um from a TopMetal1 strap:
#   1 mA * 0.103 * 50 / 4 ohm = 1.3 mV
# Each via stack from Metal1 carries 57e-9 * 3.78 * 100 = 22 uA through about 2 ohm, 0.05 mV.
# Against 36 mV (3%) this leaves nearly all of the budget to the chip's grid. The rails reach TopMetal1
# through narrow via stacks, because a stack as wide as the strap would block 6 um of Metal2 and Metal4
# under every strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -spacing [expr {$tm1_strap_pitch / 2 - $tm1_strap_width}] -offset [expr {$tm1_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Metal5 straps cross each SRAM's Metal4 supply pins and rise to TopMetal1, so Metal5 stays free for signals elsewhere
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/2_pdn.odb
