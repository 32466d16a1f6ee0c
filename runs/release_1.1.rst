Release 1.1
===========

Release 1.1 hands over the ECO database of 5a57ddb's flow on bd5629f's RTL: 5c6b718's route, with the clock
trees of 5d41aa9, and the two ECO passes of 5a57ddb (run record "Route with the clock-tree repairs, 5d41aa9 to
5a57ddb"). It is signed off: its release run ends SIGNOFF PASS.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of 0ba820d on 8 threads, beside the locked limits,
so the lock check compared them. Its build folder was the one in which the ECO stage of 5a57ddb had run on the
final database of 5c6b718's route; 0ba820d changes no input of a flow stage against 5a57ddb (it records
runs/signoff.csv and removes two pending rows), so ``make`` redid no flow stage, streamed the final database's
GDS, and went to sign-off and the own checks. It ended::

    SIGNOFF PASS hrp_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the sign-off run that wrote runs/signoff.csv on the same database, and the record
check passed (16 of 16). The own checks in the same ``make`` then ran on the ECO database::

    check_floorplan: 29199 passed, 0 failed
    clock report: core_clk registers 2.926 to 4.102 ns at the slow corner (mean 3.434 ns, spread 1.176 ns);
                  between registers that exchange data up to 2.544 ns, 9,091 of 16,314 pairs over 0.3 ns
    scan_shift_sim: build/flow/7_eco.odb ... PASS (8 chains)
    fourstate_sim: PASS (on the synthesized netlist; Icarus cannot compile the RTL)
    trace_check: PASS (17 cases, 6 configurations)

Sign-off took 18 minutes and the own checks 5.

Figures of the release run
--------------------------

=====================================  ==================================================================
item                                   figure
=====================================  ==================================================================
setup, func, slow                      +0.0098 ns (u_combiner.g_lane[2].u_lane.x_wi[8] to term_im[14])
hold, func, fast                       +0.0999 ns
hold, shift, fast                      +0.0717 ns (hwdata[1] to u_regs.nco_freq_init[1])
clock-pin slew, typ                    65.6 ps against 150 ps, 0 of 9,317 pins over
port skew, func, slow                  core_clk 0.327 ns, hclk 0.525 ns, smp_clk 0.284 ns
port skew, shift, slow                 0.669 ns against 1.2 ns
IR drop                                0.187% (2.24 mV on VDD), 0.167% (2.01 mV on VSS)
power at the bench's workload          58.11 mW (typ)
cell area                              1,282,590 um2, 69.7% of the core with the macros
logic cells                            49,711 (buffers and ties aside), 51,415 synthesized
DRC, LVS                               590 KLayout rules passed; 11 of 11 LVS items
bench, coverage, mutants               17 of 17; 99.69% of lines, 98.39% of branches; 27 of 30, control
                                       19 of 20
=====================================  ==================================================================

Hand-off views
--------------

``make views`` and ``make views-check VIEWS_SIGNOFF=build/signoff/record`` in the same clone, on 4 threads, made
and read back every view of the release database::

    GDS: pass top hrp_demod, 1340.16 x 2003.40 um, 250 of 250 LEF pins labelled, 346 cells
    LEF and Liberty, slow_1p08V_125C: placement, pins (250 of 250 equal), obstruction (Metal1 to Metal5 whole),
      supply (TopVia2 arrays VDD 260, VSS 260), arcs (415), port timing through the model: pass
    SDC, netlist and SPEF in OpenSTA against sign-off's slack (ns): 12 of 12 equal
      func   slow_1p08V_125C  setup    0.009799   0.009799 equal
      func   slow_1p08V_125C  hold     0.132862   0.132862 equal    estimate: the worst path ends at an SRAM
      func   fast_1p32V_m40C  hold     0.099984   0.099984 equal
      shift  slow_1p08V_125C  hold     0.132840   0.132840 equal    estimate: the worst path ends at an SRAM
      shift  fast_1p32V_m40C  hold     0.071667   0.071667 equal
    views check: 0 failed, 55 s

Each Liberty view was written in a session with its corner alone. The Liberty models have no port on SRAM
timing. The pin table of the integration notes, generated again from this LEF, is unchanged.

What stays open
---------------

Nothing in sign-off. signoff/pending keeps the project's own rows: the locked cell limit's misstatement
(locked_cells) and the sky130 reference at 85 MHz, 4 of 17 cases equal (reference_check). Outside sign-off, the
skew between registers that exchange data (2.54 ns against the aim of about 0.3 ns) and the other items that the
README lists stay open.

``make ci`` (through .ci/run) on a clean clone of 0ba820d with an empty HOME and an empty build folder:
``5 passed, 0 failed``, exit 0, in 393 s.
