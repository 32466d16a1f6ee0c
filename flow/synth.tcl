yosys -import

source flow/config.tcl
set out $::env(BUILD)
set top $::env(TOP)

foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# kit cells of the wrappers stay as instantiated
setattr -set keep 1 {*}[lmap cell $kit_cells { string cat */t:$cell }]

# Adders of the window fetch, the timing loop and the combiner take the Kogge-Stone carry network, because those
# units hold the least setup slack after placement. The rest take Han-Carlson, one level deeper with half the
# prefix cells.
synth -flatten -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v \
  a:src=*window_fetch.sv* a:src=*timing_loop.sv* a:src=*rake_combiner.sv* %u %u {t:$alu} %i
techmap -map +/techmap.v -map +/choices/han-carlson.v
# the generic ABC pass of synth is left out: it turned the prefix adders above into carry chains before the
# mapping below could see them
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print

# register names survive mapping, so equivalence matches them directly
splitnets
yosys rename -wire t:*DFF*
opt -purge

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
# The combiner's lanes and crossbar, a third of the cells, are mapped for area. Everything else is mapped for
# delay without area recovery first: recovered against the combiner's deepest path, the timing loop's dead-zone
# sum and frame control's counters became ripple chains, 1.15 ns short after the clock tree.
set kit_stops [join [lmap cell [concat $kit_cells $ring_master $cir_master] { string cat - $cell }] :]
select -set fast_cone $top/t:sg13g2_dfrbpq_1 $top/u_combiner.* %d %ci*:$kit_stops $top/t:\$_*_ %i
abc -D $synth_clock_ps -script flow/abc_fast.script -liberty [lindex $slow_libs 0] {*}$dont_use_args \
  -constr $out/abc.constr @fast_cone
abc -D $synth_clock_ps -script flow/abc.script -liberty [lindex $slow_libs 0] {*}$dont_use_args \
  -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $out/synth_check.txt check
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# cell count without buffers and ties
set cells [split [string trim [tee -q -s result.string select -list t:*]] "\n"]
set buffers [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_*]] "\n"]
set ties [split [string trim [tee -q -s result.string select -list t:sg13g2_tiehi t:sg13g2_tielo]] "\n"]
set report [open $out/synth_cells.txt w]
puts $report "cells [llength $cells]"
puts $report "buffers [llength $buffers]"
puts $report "ties [llength $ties]"
puts $report "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
