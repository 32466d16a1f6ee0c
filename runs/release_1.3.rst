Release 1.3
===========

Release 1.3 is the first release whose release run began with an empty build folder, so every stage from
synthesis to the ECO passes, the sign-off run and the own checks ran from the committed files of a3a80de alone.
Its layout is release 1.2's: the flow's inputs differ from af54819's only by the ECO stage's unused setting for
sign-off's parasitics, removed in 0bcb54c, and the run rebuilt the same database. Against release 1.2 the bench
gains the CIR span rules of the interface (eight frames of cir_span), and the interface, the model and the
verification plan say how CIR writes that meet the finger selector count.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of a3a80de, a sibling of the locked limits, on 8
threads, with build/ linked to a new, empty folder. It took 2 hours 5 minutes: synthesis to placement 5 minutes, the tree
and shift stages 5, global route 22, detailed route 39, the final stage and its GDS 3, the three ECO passes 34,
sign-off 14 and the own checks 4. It ended::

    SIGNOFF PASS hrp_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks in the same ``make``::

    check_floorplan: 29199 passed, 0 failed
    clock report: core_clk registers 2.900 to 4.057 ns at the slow corner (mean 3.402 ns, spread 1.157 ns);
                  between registers that exchange data up to 0.995 ns on core_clk (1,272 of 16,198 over 0.3 ns),
                  0.201 ns on hclk, 0.163 ns on smp_clk
    scan_shift_sim: PASS (8 chains)
    fourstate_sim: PASS (on the synthesized netlist; Icarus cannot compile the RTL)
    trace_check: PASS (17 cases, 6 configurations)

Each stage's report equals release 1.2's build (the folder in which 9061d2a's route and af54819's ECO passes ran):
the slack lines of the tree, shift, global-route and final stages and the ECO passes' lines are the same, and the
ECO database's DEF and netlist are byte for byte the same. The GDS differs only in its header, and the layout
picture is the same file as runs/route_9061d2a.png. The record check passed (16 of 16), and of sign-off's 88
figures only two differ from release 1.2's run: the RTL bench time, and branch coverage, 99.04% against 98.39%,
from the new cir_span frames.

A run of 0bcb54c from an empty folder had reached detailed routing, with its stages through global route equal
to release 1.2's, when it was stopped so that the release would hold the bench's new frames. It is not a row of
the runs table.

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
bench, coverage, mutants               17 of 17 items; 99.69% of lines, 99.04% of branches; 27 of 30,
                                       control 19 of 20
=====================================  ==================================================================

Checks on the later commits
---------------------------

The commits after a3a80de change no input of a flow stage or of sign-off's bench. b8093be adds the byte latency
monitor to the trace check (tb/byte_latency.sv), whose run at b8093be passed with every RS block within 294 of
297 cycles (Verification, Byte latency). 3fd525e and f271c61 show the survivors 110 and 24 equivalent at the
ports, and 106759d adds to the clock-tree run record what a balanced tree would cost on this database.
``signoff run --only lock,design,bench,coverage`` passed at b8093be, 3fd525e and f271c61, as it had at 8a92336
before the release. 039bfdd adds cir_span's frames 14 to 18 (the cycle-0 write as
the kept peak, the CIR kept through resets) and lets the testbench take 24 frames a run. A whole sign-off run at
ab7baa6 on the release database, in the release run's build folder, ended ``SIGNOFF PASS hrp_demod: 30 passed``
with the record check passing, branch coverage at 99.14%, the same mutant figures (27 of 30, control 19 of 20) and
every other figure equal, and ``make reference-check`` at ab7baa6 gave 17 of 17 equal streams (cir_span 240
bytes). ``make ci`` (through .ci/run) on a clean clone of d15dd34 with an empty HOME and an empty build
folder gave ``5 passed, 0 failed`` in 403 s. ``make reference-check`` at a3a80de gave 17 of 17 equal streams at
the bench's clocks, and ``make reference-check-85`` 4 of 17, as before, with the overflow case's stop explained
(run record "Reference check at b70f007", The overflow case at 85 MHz).

Hand-off views
--------------

``make views`` and ``make views-check VIEWS_SIGNOFF=build/signoff/hrp_demod``, on 4 threads in the release run's
build folder, made every view of the release database and read it back against the release run's own slack::

    SDC, netlist and SPEF in OpenSTA against sign-off's slack (ns): 12 of 12 equal
      func   slow_1p08V_125C  setup    0.103152   0.103152 equal
      func   fast_1p32V_m40C  hold     0.093682   0.093682 equal
      shift  fast_1p32V_m40C  hold     0.087608   0.087608 equal
    views check: 0 failed, 38 s

The hold figures of both modes at the slow and typical corners end at an SRAM and are marked as estimates, as in
release 1.2. The three Liberty models are byte for byte those of release 1.2, each written in a session with its
corner alone, and the pin table generated again from the new LEF equals the one in the integration notes.

What stays open
---------------

Nothing in sign-off. signoff/pending keeps the project's own rows: the locked cell limit's misstatement
(locked_cells) and the sky130 reference at 85 MHz, 4 of 17 cases equal (reference_check). Outside sign-off, the
skew between core_clk registers that exchange data (0.995 ns against the aim of about 0.3 ns) and the other items
that the README lists stay open.
