Route with the balanced AHB tree, 9061d2a
=========================================

bd5629f's RTL with the flow of 9061d2a, on 8 threads, in a build folder that held release 1.1's stages up to
placement (the placement database is release 1.1's). The clock-tree stage changed: after the far-sink buffers,
each hclk leaf earlier than the target (the arrival that 90% of the leaves reach) gets a string of buf_2 ahead of
the highest tree node that serves it alone. core_clk is left as the tree builder makes it (run record "Clock-tree
balancing, e9969e5 and 75a842b"). The global-route and ECO stages take their driver buffers from one proc, with
the same commands as before. The picture (route_9061d2a.png) is the routed layout before the ECO stage.

Clock-tree stage
----------------

::

    cts: hclk pass 1, 144 leaves aimed at 2.152 ns, 27 strings of 42 buffers in all
    cts: hclk pass 2, 144 leaves aimed at 2.152 ns, 8 strings of 8 buffers in all
    arrival: func         hclk         558 registers, mean 2.161 ns, 1.968 to 2.288 ns at the slow corner

=========================================  ======================  ======================
stage, slow corner                         release 1.1 (5c6b718)   9061d2a
=========================================  ======================  ======================
hclk arrivals after the tree stage         1.432 to 2.280 ns       1.968 to 2.288 ns
hclk exchange skew, tree stage estimate    0.774 ns                0.176 ns
func and shift hold buffers                2,042 and 374           1,957 and 150
setup after the tree stage                 -0.328 ns (-0.954)      -0.328 ns (-0.956)
design area after the shift stage          1,774,277 um2           1,769,637 um2
setup at global route                      -0.804 ns (-42.6)       -0.826 ns (-37.0)
hold at global route, fast                 +0.067 ns               +0.018 ns
overflow at global route                   0                       0
detailed route violations                  0                       0
setup on the final database                -0.812 ns (-24.9)       -0.334 ns (-1.91)
hold on the final database, fast           -0.020 ns               -0.048 ns
=========================================  ======================  ======================

The worst path at global route was a lane multiply, u_combiner.g_lane[3].u_lane.x_wi[4] to term_im[15], whose
launch clock (lane 3's x gate) arrives about 1 ns after the capture clock (its term gate).

ECO stage
---------

The first func pass read release 1.1's sign-off parasitics, which the build folder still held, on the new netlist
and saw setup at -1.461 ns. It was stopped, and from c969871 every pass reads the flow's extraction of its own
input. The func pass then ended short, and from af54819 it runs twice:

=====================================  =========================================================
ECO pass                               result by the flow's extraction
=====================================  =========================================================
func, first (c969871)                  before: setup -0.334 ns, hold -0.048 ns, 1 capacitance pin;
                                       1 driver and 5 slow drivers buffered, 4 cells resized, 347
                                       hold buffers, 714 nets rerouted, 0 router violations; after:
                                       setup -0.170 ns (TNS -0.28 ns) on the crossbar select class
                                       from u_fetch.pipe2_phase through the xor2 _67272_
func, second (af54819)                 1 slow driver buffered, 2 cells resized, 6 hold buffers, 17
                                       nets rerouted, 0 router violations; setup +0.103 ns, hold
                                       +0.100 ns at the fast corner
shift                                  hold -0.037 ns before, 10 hold buffers, 80 nets rerouted, 0
                                       router violations; no miss
=====================================  =========================================================

Sign-off
--------

``signoff run signoff/hrp_demod.toml --record --out build/signoff/record -j 8`` on the ECO database wrote
runs/signoff.csv (924d0eb) and ended::

    SIGNOFF PASS hrp_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =============================  =============================================
item                                release 1.1 (5a57ddb)          af54819
==================================  =============================  =============================================
setup, func, slow                   +0.0098 ns                     +0.1032 ns, u_combiner.g_lane[2].u_lane.x_wq[8]
                                                                   to term_im[14] (a lane multiply)
hold, func, fast                    +0.0999 ns                     +0.0937 ns
hold, shift, slow / fast            +0.1328 / +0.0717 ns           +0.1264 / +0.0876 ns
clock-pin slew, typ                 65.6 ps                        65.2 ps
port skew, func, slow               core_clk 0.327 ns, hclk        core_clk 0.290 ns, hclk 0.197 ns, smp_clk
                                    0.525 ns, smp_clk 0.284 ns     0.155 ns
port skew, shift, slow              0.669 ns                       0.671 ns
IR drop, VDD                        0.187% (2.24 mV)               0.183% (2.19 mV)
power at the bench's workload       58.11 mW                       57.92 mW
cell area                           1,282,590 um2                  1,276,761 um2
==================================  =============================  =============================================

The clock report on the ECO database (slow corner; exchange skew as the arrival difference, from 7d310b8)::

    clock     corner sinks       count    min_ns   mean_ns    max_ns   skew_ns
    core_clk  slow   registers    8620     2.900     3.402     4.057     1.157
    smp_clk   slow   registers     139     1.596     1.749     1.905     0.309
    hclk      slow   registers     558     1.537     1.734     1.865     0.329
    clock     endpoints      paths    max_ns    p99_ns  over_0.3   ocv_max   ocv_p99
    core_clk  registers      16198     0.995     0.516      1272     1.530     1.010
    smp_clk   registers        196     0.163     0.099         0     0.436     0.433
    hclk      registers        705     0.201     0.183         0     0.911     0.887

On release 1.1's database the same report gave hclk 0.756 ns and core_clk 1.038 ns. core_clk's tree is the tree
builder's, as on release 1.1, so its skew stays open.

Not checked here: the shift pass's unexplained Tcl error of ffd8853 did not recur in any pass of this run.
