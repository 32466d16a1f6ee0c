yosys -import

set out $::env(BUILD)
set top $::env(TOP)
set libs_ref $::env(PDK_ROOT)/sky130A/libs.ref

# typical corner, the SRAMs as black boxes
set cell_lib $libs_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_libs [list \
  $libs_ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $libs_ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

read_liberty -lib $cell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# kit cells of the wrappers stay as instantiated
set kit_cells {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__dfrtp_1}
setattr -set keep 1 {*}[lmap cell $kit_cells { string cat */t:$cell }]

synth -flatten -top $top -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# register names survive mapping
splitnets
yosys rename -wire t:*DFF*
opt -purge

# probe, low-power and clock-gate cells are not for logic
set dont_use_args {}
foreach cell {*probe* *lpflow* *dlclkp* *sdlclkp* *dlygate* *clkdlybuf*} {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# The reference is never timed, so a plain delay target at 85 MHz serves.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 0.02"
close $constraints
abc -D 11765 -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_1 A X

tee -o $out/reference_check.txt check
set liberty_args [list -liberty $cell_lib]
foreach lib $sram_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out/reference_stat.txt stat {*}$liberty_args
check -assert -mapped

# instance counts, with and without buffers and ties
proc count_cells {args} {
  set names [split [tee -q -s result.string select -list {*}$args] "\n"]
  return [llength [lsearch -all -inline -not -exact $names {}]]
}
set cells [count_cells t:*]
set buffers [count_cells t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_*]
set ties [count_cells t:sky130_fd_sc_hd__conb_1]
set report [open $out/reference_cells.txt w]
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "logic_cells [expr {$cells - $buffers - $ties}]"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/reference.v
