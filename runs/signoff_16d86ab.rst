Whole sign-off run on 16d86ab's route
=====================================

``signoff run signoff/hrp_demod.toml -D build=FOLDER -j 6``, where FOLDER holds the synthesized netlist and the
final database and GDS of the route in record "Routed database of the frozen RTL, 16d86ab" under the names of the ECO stage's outputs, since that stage was
stopped. It is the first sign-off run on a routed database of this block; both modes and all three corners were
timed.

A first run found two configuration gaps, which the next run has filled: the AHB slave's constant outputs and
unread inputs were not listed (structure), and no crossing was listed (crossings). Its drafts gave the crossing
entries, which now pass (10 of 10 items). The same run had the kit's extra DRC rules in, and was stopped in them
after 50 minutes; the run below leaves them out, as a release does at this size.

Result
------

The run passed lock, design, size, structure, placement, bench, antenna, equiv, crossings, grid, coverage,
parasitics, corners, exceptions, constrained, sdc, routing, power, macros, ir, drc, gatesim, lvs, rtl and goals.
Four checks are open on pending rows (electrical, slack, clocks, mutants), and levels, faults, frozen and rebuilt
had nothing to judge. It ended SIGNOFF FAIL on one item alone: record found no row of runs/signoff.csv, which
only a run with --record writes::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hrp_demod: run once with --record, and commit it
    figures: bench_payload_symbol_cycles=12.02 synth_cells=49851 die_area_um2=2.6849e+06 core_area_um2=2.6146e+06
      cell_area_um2=1.1195e+06 wire_length_um=3.6463e+06 power_mw=48.587 period_ns=8.333 setup_slack_ns=-2.4801
      hold_slack_ns=-0.051421 timed_endpoints=62012 exceptions=9 excepted_endpoints=796 max_delays_ns=8

DRC ran the kit's main rules only (extra rules left out as at a release; density not checked); LVS compared the
two SRAM macros as black boxes. Static IR drop was checked with ideal supplies on the 13 TopMetal1 pin shapes of
each rail. The run took 29 minutes on 6 cores beside the CI run.

The same run with ``--record`` on 8 cores (23 minutes) wrote runs/signoff.csv, the figures that later runs are
held to, and ended::

    SIGNOFF OPEN hrp_demod (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable:
      frozen, rebuilt, levels, faults, record

Misses
------

Every miss is a row of signoff/pending. Timing and electrical misses share one cause: the combiner's crossbar
select nets (from u_combiner.idx through the decode gates to the lanes' input registers) are driven by weak gates
that global route's estimate let stand::

    fail setup/func/slow_1p08V_125C: -2.4801 ns (at least 0), u_combiner.idx[26]$_DFF_PN0_/Q to
         u_combiner.g_lane[4].u_lane.x_rq[4]$_DFF_PN0_/D; 90 of 18079 endpoints miss, by 127 ns in all
    fail slew/func/slow_1p08V_125C: 145 pins over; worst _66375_/A1 4.636 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 45 pins over; worst _63443_/Y 408.3 fF (at most 300)
    fail hold/func/fast_1p32V_m40C: -0.051405 ns (at least 0), u_ring.g_bank[3].bank_capture[5]$_DFF_PN0_/Q to
         u_combiner.g_window[1].g_row[1].row_q[21]$_DFF_PN0_/D; 6 of 17685 endpoints miss
    fail slew/func/typ_1p20V_25C: 263.09 ps (at most 150), u_ring.beat_data[6]$_DFF_PN0_/CLK; 30 of 8779 pins over

Shift mode shows the same hold misses as func and no others, so the capture paths between the three trees meet
hold after the shift-mode stage. The flow's own extraction of the final database gave the same worst setup
(-2.480 ns) as sign-off's.
