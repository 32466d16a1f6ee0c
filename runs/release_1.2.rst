Release 1.2
===========

Release 1.2 hands over the ECO database of af54819's flow on bd5629f's RTL: 9061d2a's route, whose tree stage
balances the AHB clock's leaves, with the three ECO passes of c969871 and af54819 (run record "Route with the
balanced AHB tree, 9061d2a"). It is signed off: its release run ends SIGNOFF PASS. Against release 1.1 it has ten
times the setup slack (+0.103 ns against +0.010 ns), hclk's port skew falls from 0.525 to 0.197 ns against the
0.6 ns limit, and hclk's registers that exchange data see 0.201 ns of skew against 0.756 ns.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of 924d0eb on 8 threads, beside the locked limits,
so the lock check compared them. Its build folder was the one in which 9061d2a's route and af54819's ECO passes
had run; 924d0eb changes no input of a flow stage against af54819 (it records runs/signoff.csv and this route's
record), so ``make`` redid no flow stage and went to sign-off and the own checks. It ended::

    SIGNOFF PASS hrp_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the sign-off run that wrote runs/signoff.csv on the same database, and the record
check passed (16 of 16). The own checks in the same ``make`` then ran on the ECO database::

    check_floorplan: 29199 passed, 0 failed
    clock report: core_clk registers 2.900 to 4.057 ns at the slow corner (mean 3.402 ns, spread 1.157 ns);
                  between registers that exchange data up to 0.995 ns on core_clk (1,272 of 16,198 over 0.3 ns),
                  0.201 ns on hclk, 0.163 ns on smp_clk
    scan_shift_sim: PASS (8 chains)
    fourstate_sim: PASS (on the synthesized netlist; Icarus cannot compile the RTL)
    trace_check: PASS (17 cases, 6 configurations)

Sign-off took 17 minutes, 1,013 s of it the mutants, and the own checks 4.

Figures of the release run
--------------------------

=====================================  ==================================================================
item                                   figure
=====================================  ==================================================================
setup, func, slow                      +0.1032 ns (u_combiner.g_lane[2].u_lane.x_wq[8] to term_im[14])
hold, func, fast                       +0.0937 ns
hold, shift, fast                      +0.0876 ns
clock-pin slew, typ                    65.2 ps against 150 ps, 0 of 9,317 pins over
port skew, func, slow                  core_clk 0.290 ns, hclk 0.197 ns, smp_clk 0.155 ns
port skew, shift, slow                 0.671 ns against 1.2 ns
IR drop                                0.183% (2.19 mV on VDD), 0.163% (1.96 mV on VSS)
power at the bench's workload          57.92 mW (typ)
cell area                              1,276,761 um2, 69.5% of the core with the macros
logic cells                            49,711 (buffers and ties aside), 51,415 synthesized
DRC, LVS                               590 KLayout rules passed; 11 of 11 LVS items
bench, coverage, mutants               17 of 17; 99.69% of lines, 98.39% of branches; 27 of 30, control
                                       19 of 20
=====================================  ==================================================================

Hand-off views
--------------

``make views`` and ``make views-check VIEWS_SIGNOFF=build/signoff/record``, on 4 threads in the build folder of
the route, made and read back every view of the release database::

    SDC, netlist and SPEF in OpenSTA against sign-off's slack (ns): 12 of 12 equal
      func   slow_1p08V_125C  setup    0.103152   0.103152 equal
      func   slow_1p08V_125C  hold     0.126471   0.126471 equal    estimate: the worst path ends at an SRAM
      func   fast_1p32V_m40C  hold     0.093682   0.093682 equal
      shift  slow_1p08V_125C  hold     0.126434   0.126434 equal    estimate: the worst path ends at an SRAM
      shift  fast_1p32V_m40C  hold     0.087608   0.087608 equal
    views check: 0 failed, 41 s

Each Liberty view was written in a session with its corner alone; none of them has a port on SRAM timing. The
clock trees' mean arrivals in the integration notes come from the stand-alone SDC step of this run (core_clk
3.402 ns at the slow corner, 3.386 ns in shift mode), and the models' clock-tree arcs give 2.55 to 3.73 ns on
core_clk. The pin table of the integration notes, generated again from this LEF, is unchanged.

What stays open
---------------

Nothing in sign-off. signoff/pending keeps the project's own rows: the locked cell limit's misstatement
(locked_cells) and the sky130 reference at 85 MHz, 4 of 17 cases equal (reference_check). Outside sign-off, the
skew between core_clk registers that exchange data (0.995 ns against the aim of about 0.3 ns) and the other items
that the README lists stay open.

``make ci`` (through .ci/run) on a clean clone of 924d0eb with an empty HOME and an empty build folder:
``5 passed, 0 failed``, exit 0, in 562 s.
