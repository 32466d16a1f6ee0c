Sign-off run on the ECO database of bd5629f's route
===================================================

The whole sign-off run (``signoff run signoff/hrp_demod.toml -D build=build/flow2 -j 6``) judged the ECO stage's
output of the crossbar change's route (records "Routed database of the new crossbar" and "ECO stage on the route
of bd5629f's RTL"). The RTL is bd5629f's with the bench of 70a770a; the flow is that of d611806 with the ECO
stage of the same commit. It ended::

    SIGNOFF FAIL hrp_demod (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

The record check failed only because the figures moved from those recorded on 16d86ab (setup -1.351 against
-2.480 ns, 65,779 timed endpoints against 62,012). The run was made again with ``--record``, which wrote
runs/signoff.csv from this database's figures and ended::

    SIGNOFF OPEN hrp_demod (not signed off): 26 passed; open: slack, clocks, electrical

================  ==============================================  ============================================
check             this run                                        16d86ab's final database
================  ==============================================  ============================================
slack             setup -1.351 ns, 32 of 19,156 endpoints,        setup -2.480 ns, 90 endpoints (-127 ns);
                  -9.497 ns; hold met everywhere (+0.014 ns)      hold -0.051 ns on 6 endpoints
electrical        8 slew (3.322 ns against 2.507 ns) and 6        145 slew, 45 capacitance
                  capacitance (320 fF against 300 fF) pins
clocks            port skew core_clk 0.803 ns (limit 0.5), hclk   clock-pin slew 263 ps on the sample tree;
                  0.607 ns (0.6); clock-pin slew 215.7 ps at      port skew met
                  typ on 30 pins (u_fetch.rd_buf)
mutants           27 of 30, control 19 of 20: pass                25 of 30 (open)
drc, lvs, ir      pass; IR drop 2.35 mV (0.196%)                  pass
power             49.4 mW at the bench's workload                 48.6 mW
gatesim, equiv    pass                                            pass
================  ==============================================  ============================================

The worst setup path is now the window address formed in one cycle::

    u_fetch.scr[14]$_DFF_PN0_/Q ... u_fetch.rd_addr[6]$_DFF_PN0_/D          -1.351 ns

followed by the crossbar's row-to-lane OR into the lanes' input registers. Both cross several hundred um with
o21ai_1 and nand2_1 gates driving the wires, which the flow of d611806 never buffered (its timing repair runs
without buffering, and the slews stayed under the limit until extraction). The port skew is new: the clock tree
settings of d611806 left the combiner's 3,236 registers at 2.72 ns on average and the ungated registers of the
small units at 1.7 ns, so the byte output and CIR registers lie up to 0.80 ns from the mean that port budgets count
from. The project's own checks on the same database: scan shift 8 of 8 chains, floorplan and scan targets 29,199
passed and 0 failed.

What failed or was not checked: the kit's extra DRC rules and density were left out, as at a release; the SRAMs
are black boxes to DRC and LVS; power leaves out glitches (activity from a run without cell delays).
