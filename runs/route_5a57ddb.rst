Route with the clock-tree repairs, 5d41aa9 to 5a57ddb
=====================================================

bd5629f's RTL with the flow of 5a57ddb, on 8 threads. Synthesis and placement equal 2101841's (the placement
database is byte for byte the same); the clock-tree stage changed at 5d41aa9, the global-route stage at
5c6b718, the ECO stage at ffd8853 and 5a57ddb. Each stage was redone from the stage that changed, in one build
folder up to the final database and in a second one (a worktree of the same commits) for the ECO stage of
5a57ddb. The picture (route_5a57ddb.png) is the routed layout before the ECO stage.

Causes read on 2101841's route
------------------------------

Two of the four misses of release 1.0 came from the clock trees:

* Shift mode. The sample clock mux hung on a core_clk leaf (clknet_leaf_6_core_clk) at 3.0 ns at the slow
  corner, as the tree builder treats a mux input as a leaf. Below the mux the whole sample tree followed (1.5
  ns), so the beat registers clocked at 4.71 ns against core_clk's mean of 3.36 ns: port skew 1.351 ns against
  1.2 ns, and hold on the sample inputs, whose hold buffers then cost func-mode setup on the same paths.
* Clock-pin slew. All 27 pins over 150 ps at typ were registers or SRAM clock pins far from their leaf driver:
  u_reg_cdc.core_alive[0] 600 um from a buf_8 whose other sinks sat together, five ring SRAMs' A_CLK on one
  net of the sample tree along the ring column, and leaves of the fetch unit's gated trees (u_fetch.desc_clk,
  read_clk, sym_clk, addr_clk) and u_ring.g_bank[6].capture_clk reaching registers 300 to 950 um away
  (sign-off's typ parasitics, read with the typ Liberty in OpenROAD).

Clock-tree stage (5d41aa9)
--------------------------

After the tree builder, each clock net that reaches a register or macro clock pin over 100 um from its driver
has those pins regrouped by place (groups of at most 80 um half-perimeter), each group under a buf_8 at its
middle: 402 nets, 1,656 pins. Each scan clock mux's test input is then fed through a string of buf_8 (one per
250 um) from the core_clk tree net whose arrival plus the string's delay meets the target: core_clk's register
mean less the tree below the mux and the mux itself, at the slow corner of the placement estimate::

    cts: u_smp_clk_mux.u_mux test input fed from clknet_2_2_0_core_clk (1.345 ns) through 4 buffers, 1.964 ns
         against a target of 1.933 ns (tree below 1.479 ns, mux 0.318 ns, core registers' mean 3.729 ns; it hung
         on clknet_leaf_6_core_clk)
    cts: u_hclk_mux.u_mux test input fed from delaynet_267_core_clk (1.552 ns) through 4 buffers, 2.190 ns
         against a target of 2.104 ns (tree below 1.173 ns, mux 0.452 ns, core registers' mean 3.729 ns; it hung
         on clknet_leaf_41_core_clk)

=========================================  ======================  ======================
placement estimate, slow corner            2101841                 5d41aa9
=========================================  ======================  ======================
worst clock-pin slew (registers, SRAMs)    0.222 ns                0.132 ns
pins over 0.2 ns                           61                      0
shift mode: registers' arrival             not reported; routed,   3.040 to 4.382 ns,
                                           beat registers 1.35 ns  mean 3.741 ns
                                           after the mean
shift-mode hold buffers                    524                     374
func-mode hold buffers                     1,862                   2,042
setup after the tree stage                 -0.260 ns (-0.900)      -0.328 ns (-0.954)
design area after the shift stage          1,752,281 um2           1,774,277 um2
=========================================  ======================  ======================

Global route (5c6b718)
----------------------

The first run of the stage stopped at its bar: setup -0.778 ns after repair became -2.781 ns (TNS -64.8 ns)
after the incremental reroute, which detoured the crossbar row wire u_combiner.wb_data[52] (o21ai_1 _67842_,
0.32 pF, 4.70 ns slew). A second repair_design on the new routes stopped in its own reroute on congestion
(GRT-0232). The stage now puts a buffer beside each driver that misses slew or capacitance after the reroute,
as the ECO stage does: one driver, _67842_. The third run ended at setup -0.804 ns (TNS -42.6 ns) against the
bar of -0.85 ns, hold +0.067 ns at the fast corner, overflow 0, design area 1,814,206 um2. Its 79 violating
endpoints at the slow corner are the crossbar select paths from u_fetch.pipe2_phase and the lanes' multiply
paths, as on 2101841's route, none through the new clock buffers' skew.

Detailed route, final and ECO
-----------------------------

The detailed route ended with 0 violations. The final database read setup -0.812 ns (TNS -24.9 ns), hold
-0.020 ns at the fast corner (core_clk) by the flow's extraction, with 2 capacitance pins. In shift mode the
same extraction showed hold -0.105 ns slow and -0.030 ns fast on 20 and 25 endpoints, the crossings from
u_reg_cdc.status_snapshot to status_hclk, which func mode does not time and which both hang on core_clk in shift
mode; the ECO stage repaired func mode alone, so it became two passes (ffd8853).

=====================================  =========================================================
ECO pass                               result by the flow's extraction
=====================================  =========================================================
func, ffd8853                          2 drivers buffered, 7 cells resized, hold repaired; setup
                                       -0.059 ns on 5 endpoints, all through one sg13g2_xor2_1
                                       (_67272_, 1.23 ns slew into a long wire)
shift, ffd8853                         hold -0.109 ns repaired, 0 router violations; the make
                                       stopped on "Error: eco.tcl, 165 invalid command name ','"
                                       after the script's last line, and the same pass run again
                                       inside a catch ended clean
func, 5a57ddb                          2 drivers and 9 slow drivers on violating paths buffered
                                       (the xor2, six crossbar row drivers), 7 cells resized, 454
                                       hold buffers, 0 router violations; setup +0.010 ns, hold,
                                       slew and capacitance met
shift, 5a57ddb                         15 hold buffers, 0 router violations; no miss
=====================================  =========================================================

The error of the first shift pass came after its report and did not come back in the second build folder's
make; its cause was not found and it is listed here as seen once.

Sign-off
--------

``signoff run signoff/hrp_demod.toml --record --out build/signoff/record -j 8`` on the ECO database of 5a57ddb
wrote runs/signoff.csv and ended::

    SIGNOFF FAIL hrp_demod (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

slack and clocks failed only on their pending rows, under which nothing failed any more (42 of 43 and 16 of 17
items passed); both rows were removed (0ba820d). The figures against release 1.0's database:

==================================  =============================  =============================================
item                                release 1.0 (73e684b)          5a57ddb
==================================  =============================  =============================================
setup, func, slow                   -0.0188 ns (sample inputs)     +0.0098 ns, u_combiner.g_lane[2].u_lane.x_wi[8]
                                                                   to term_im[14]
hold, func, fast                    +0.086 ns                      +0.0999 ns
hold, shift, slow / fast            -0.1925 / -0.0686 ns           +0.1328 / +0.0717 ns
clock-pin slew, typ                 393.0 ps on 27 pins            65.6 ps, 0 of 9,317 pins over 150 ps
port skew, shift, slow              1.351 ns                       0.669 ns (u_combiner.g_desc[1].desc_q[16])
port skew, func, slow, core_clk     0.361 ns                       0.327 ns
IR drop, VDD                        0.185% (2.22 mV)               0.187% (2.24 mV)
power at the bench's workload       55.44 mW                       58.11 mW
cell area                           1,258,669 um2                  1,282,590 um2
==================================  =============================  =============================================

drc (590 KLayout rules), lvs, routing, antenna, electrical, equiv, gatesim, crossings, bench, coverage (99.69% of
lines, 98.39% of branches), mutants (27 of 30, control 19 of 20) and lock passed as on release 1.0's database.

Clock report
------------

``scripts/clock_report.tcl`` on the ECO database, slow corner::

    clock     corner sinks       count    min_ns   mean_ns    max_ns   skew_ns
    core_clk  slow   registers    8620     2.926     3.434     4.102     1.176
    smp_clk   slow   registers     139     1.629     1.816     2.101     0.471
    hclk      slow   registers     558     1.042     1.568     1.835     0.793
    clock        paths    max_ns    p99_ns  over_0.3
    core_clk     16314     2.544     1.057      9091
    utilization 69.7% (1822473 um2 of 2614550 um2 core), 4108 clock buffers

The spread of core_clk's registers grew from 1.033 ns (2.749 to 3.782 ns) to 1.176 ns, and the worst skew
between registers that exchange data from 2.162 to 2.544 ns (9,091 of 16,314 pairs over 0.3 ns, against
9,221): the buffers given to far registers add a level to those leaves alone. The aim of about 0.3 ns is not
met; the clock gates' subtrees against the ungated registers remain its main cause, as on 2101841's route.

Code left as it is
------------------

The loop that puts a buffer beside each chosen driver is repeated in flow/repair_tools.tcl (drivers that miss
slew or capacitance, used by the global-route and ECO stages) and in flow/eco.tcl (slow drivers on violating
paths). Merging them changes an input of the global-route stage and so the whole route; it waits for the next
route.
