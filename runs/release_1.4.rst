Release 1.4
===========

Release 1.4 keeps release 1.3's layout and adds to its checks and views. The bench's cir_span run gains frames 19
to 22, which check from the ports the edge at which a sample-domain reset ends a finger selection. The project's
own checks gain ``make antenna-strict``, the kit's antenna rules with a diode counted only where it joins the gate
(run record "Antenna rules with diodes counted where they join, release 1.3"). The abstract gives each signal pin
the block's own wiring on its net by layer. The core_clk skew between registers that exchange data stands in
signoff/pending with its best figure.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of 13df902, a sibling of the locked limits, on 8
threads, with build/ linked to a new, empty folder. It took 2 hours 25 minutes: synthesis to placement 5 minutes,
the tree and shift stages 4, global route 26, detailed route 42, the final stage and its GDS 2, the three ECO passes
35, sign-off 14 and the own checks 18, of which the antenna check took 15. A ``make ci`` and the reference checks
ran beside it during global and detailed routing. It ended::

    SIGNOFF PASS hrp_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks in the same ``make``::

    check_floorplan: 29199 passed, 0 failed
    clock report: between registers that exchange data up to 0.995 ns on core_clk (p99 0.516 ns,
                  1,272 of 16,198 over 0.3 ns)
    scan_shift_sim: PASS (8 chains)
    fourstate_sim: PASS
    trace_check: PASS (17 cases, 6 configurations)
    antenna-strict: 0 violations of 31 rules in .../build/flow/7_eco.gds

The slack lines of every stage equal release 1.3's run, and the ECO database's DEF and netlist are byte for byte
release 1.3's. The record check passed (16 of 16). Of sign-off's 88 figures two differ from release 1.3's run:
branch coverage, 99.14% against 99.04%, from cir_span's frames 14 to 18, and the RTL bench time. gatesim ran the
new frames on the ECO netlist and passed (24 of 24).

Figures of the release run
--------------------------

=====================================  ==================================================================
item                                   figure
=====================================  ==================================================================
setup, func, slow                      +0.1032 ns (u_combiner.g_lane[2].u_lane.x_wq[8] to term_im[14])
hold, func, fast                       +0.0937 ns
hold, shift, fast                      +0.0876 ns
clock-pin slew, typ                    65.2 ps against 150 ps
port skew, func, slow                  core_clk 0.290 ns, hclk 0.197 ns, smp_clk 0.155 ns
port skew, shift, slow                 0.671 ns against 1.2 ns
IR drop                                0.183% (2.19 mV on VDD)
power at the bench's workload          57.92 mW (typ)
cell area                              1,276,761 um2, 69.5% of the core with the macros
DRC, LVS                               590 KLayout rules passed; 11 of 11 LVS items
bench, coverage, mutants               17 of 17 items; 99.69% of lines, 99.14% of branches; 27 of 30,
                                       control 19 of 20
=====================================  ==================================================================

Checks beside the release run
-----------------------------

``make ci`` (through .ci/run) on a clean clone of 13df902 with an empty HOME and an empty build folder gave
``5 passed, 0 failed`` in 401 s. ``make reference-check`` at 13df902 gave 17 of 17 equal streams at the bench's
clocks (cir_span 264 bytes), and ``make reference-check-85`` 4 of 17 with the sky130 netlist at 85 MHz, the same
four cases as before.

Hand-off views
--------------

``make views`` and ``make views-check VIEWS_SIGNOFF=build/signoff/hrp_demod``, on 4 threads in the release run's
build folder, made every view of the release database in 5 minutes and read it back against the release run's own
slack::

    SDC, netlist and SPEF in OpenSTA against sign-off's slack (ns): 12 of 12 equal
      func   slow_1p08V_125C  setup    0.103152   0.103152 equal
      func   fast_1p32V_m40C  hold     0.093682   0.093682 equal
      shift  fast_1p32V_m40C  hold     0.087608   0.087608 equal
    views check: 0 failed, 30 s

The three Liberty models are byte for byte release 1.3's, each written in a session with its corner alone. The LEF
differs from release 1.3's only by 466 ANTENNAPARTIALMETALAREA lines on 242 of the 248 signal pins (the other six
are unread inputs with no wire), and the pin table generated again from it equals the one in the integration
notes.

What stays open
---------------

Nothing in sign-off. signoff/pending holds the project's own rows: the locked cell limit's misstatement
(locked_cells), the sky130 reference at 85 MHz with 4 of 17 cases equal (reference_check), and the core_clk skew
between registers that exchange data, 0.995 ns against the aim of about 0.3 ns (core_clk_skew). The README lists
the other open items.
