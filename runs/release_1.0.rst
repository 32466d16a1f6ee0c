Release 1.0
===========

Release 1.0 hands over the ECO database of 2101841's route with the ECO stage of 73e684b (RTL of bd5629f). It is
not signed off: the release run ends SIGNOFF FAIL because four items stay open, each in signoff/pending with its
figure and cause.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of ac82fb4 on 8 threads. Its build folder was the
one that the clean-clone run of 2101841 had filled from empty and in which the ECO stage of 73e684b had run
(run record "Route of the release candidate, 2101841 and 73e684b"). The flow stages' inputs are equal by content
(ac82fb4 changes no input of a flow stage against 73e684b: it changed the Makefile's ECO inputs and the database
that the scan-shift check reads), so ``make`` redid no stage and went to sign-off and the own
checks. The clone lay beside the locked limits, so the lock check compared them.

It ended::

    SIGNOFF FAIL hrp_demod (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults

Every figure of its report equals that of the sign-off run that wrote runs/signoff.csv on the same database; only
the RTL simulation's run time differs (22.8 against 22.5 s). The record check passed (16 of 16), and so did the
lock check (2 of 2). The own checks in the same ``make`` then ran on the ECO database and passed::

    check_floorplan: 29199 passed, 0 failed
    clock report: core_clk registers 2.749 to 3.782 ns at the slow corner (mean 3.317 ns, spread 1.033 ns);
                  between registers that exchange data up to 2.162 ns, 9,221 of 16,314 pairs over 0.3 ns
    scan_shift_sim: build/flow/7_eco.odb ... PASS (8 chains)
    fourstate_sim: PASS (on the synthesized netlist; Icarus cannot compile the RTL)
    trace_check: PASS (17 cases, 6 configurations)

``make`` exits 1 because sign-off failed. The run took 18 minutes for sign-off and 4 for the own checks.

A first release run, at 43e05e7, ended its sign-off with the same verdict; its own checks then started the ECO
stage again, because the ECO stage listed sign-off's parasitics among its inputs, and the run was stopped before
the ECO wrote anything. ac82fb4 removed those inputs and moved the scan-shift check to the ECO database. The stopped run had begun to write the ECO
stage's log in the build folder, so the ECO figures of 73e684b in the run record come from that log as it was read
before.

What is signed off and what stays open
--------------------------------------

Passed at the release bars: lock, design, size, placement, structure, grid, antenna, crossings, bench (17
runs), equiv, electrical, parasitics, coverage (99.69% of lines, 98.39% of branches), corners, macros,
exceptions, constrained, sdc, power (55.44 mW), routing, gatesim, ir (0.185%), lvs, drc, rtl, mutants (27 of 30,
control 19 of 20), goals and record. Hold in func mode is met at every corner (+0.086 ns at the fast corner) and
so are slew, capacitance and port skew in func mode. The hand-off views of this database were read back with 12
of 12 slack figures equal to sign-off's (run record "Route of the release candidate, 2101841 and 73e684b",
Hand-off views).

Open (signoff/pending), with figures from this run:

* slack: hold in shift mode -0.193 ns at the slow corner, -0.115 ns typ, -0.069 ns fast on 17 to 19 paths from
  the sample inputs to the ring's beat registers; setup in func mode -0.019 ns on 5 of the same paths.
* clocks: clock-pin slew 393.0 ps at typ on 27 pins against 150 ps; port skew in shift mode 1.351 ns against
  1.2 ns.
* The project's own rows: the locked cell limit's misstatement (locked_cells) and the sky130 reference at
  85 MHz, 4 of 17 cases equal (reference_check).

``make ci`` (through .ci/run) on a clean clone of ac82fb4 with an empty HOME: ``5 passed, 0 failed``, exit 0,
in 451 s.
