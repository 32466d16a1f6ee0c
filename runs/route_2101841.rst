Route of the release candidate, 2101841 and 73e684b
===================================================

bd5629f's RTL with the flow of 2101841, from clean clones on 8 threads with ``make signoff``; the ECO stage
was then redone with the ECO script of 73e684b on the same final database. The picture (route_2101841.png) is
the routed layout before the ECO stage, which added 5 driver buffers, 21 resized cells and the hold buffers.

The first two clean-clone runs (fd7d29b and 85cd806) stopped in the global-route stage; the section "Hold
margin at global route" gives why, and the third (2101841) went through. Its ``make signoff`` ran the flow to
the ECO stage and then stopped at sign-off with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, because it was given ``--release --record`` together. The project's own
checks in the same ``make`` ran and passed (floorplan and scan targets 29,199 passed and 0 failed, scan shift 8
of 8 chains, four-state pass, trace check 17 cases in 6 configurations). Sign-off then ran on its own with
``--record --out``, once on each ECO database.

==================  ============================  ====================================================
stage               core_clk setup, slow (ns)     other
==================  ============================  ====================================================
placement           -0.004 / -0.010               49,720 logic cells; design area 1,627,635 um2
clock tree          -0.260 / -0.900               hold +0.096 fast; 1,752,281 um2 after the shift stage
global route        -0.666 / -12.098              hold +0.042 fast; smp_clk -0.278; overflow 0;
                                                  1,789,645 um2
detailed route      (global route's)              0 violations
final, extracted    -1.074 / -10.851              hold -0.046 / -0.322 fast; smp_clk -0.129;
                                                  13 slew and 3 capacitance pins
ECO of 2101841      -0.286 / -1.285 (flow's)      539 hold endpoints repaired; 11 slew, 3 capacitance
ECO of 73e684b      met (flow's extraction)       5 drivers buffered; hold, slew, capacitance met
==================  ============================  ====================================================

Estimate against extraction
---------------------------

The global route read -0.666 ns and extraction -1.074 ns. On 882bbb8's route the estimate had leaned the
other way (-0.712 ns at global route, +0.097 ns extracted). The worst extracted path is not a wrong
estimate of an ordinary net but a detour: the crossbar's row wire u_combiner.wb_data[49], whose o21ai_1 driver
(446.9, 1047.1 um) and eight loads (479 to 491, 1221 to 1300 um) are 300 um apart by half-perimeter, was
routed with 1,505 um of wire, 890 um of it on Metal5 (``report_wire_length -detailed_route``), and carried
0.33 pF with a 4.96 ns slew. The same net class caused the -2.329 ns of 85cd806's global route.

ECO stage
---------

The ECO stage of 2101841 read the flow's extraction (setup -1.074 ns, hold -0.046 ns, 13 slew and 3
capacitance pins); design repair reported 5 nets repaired with no buffer or size change, setup repair resized 19
cells, and hold repair took 539
endpoints; it routed 1,060 changed nets again and ended with 0 router violations in five passes (1,803, 819, 827,
8, 0). Setup stayed at -0.286 ns by its own extraction with 11 slew and 3 capacitance pins: it left
wb_data[49] as it was. The resizer judges a net it changes by the net's Steiner estimate, so the detour was
invisible to it, and an o21ai_1 has no larger size in the kit.

The ECO script of 73e684b reads the violators of the extracted design first and puts a buffer (sg13g2_buf_4)
beside each driver, kept out of the resizer's removal. On the same final database it buffered 5 drivers
(three o21ai_1 and two buf_1), resized 21 cells, repaired 539 hold endpoints, routed 1,087 changed nets again
with 0 router violations in five passes (1,811, 815, 829, 6, 0) and ended::

    eco: after setup 0.0 hold 0.0 slew 0 capacitance 0

(the figures are the misses: none at the slow or the fast corner of the flow's extraction). Its slack report
reads core_clk setup +0.325 ns and smp_clk +0.034 ns at the slow corner.

Sign-off of the first ECO database
----------------------------------

``signoff run signoff/hrp_demod.toml --record --out build/signoff/record -j 8`` on the ECO database of
2101841 ended::

    SIGNOFF OPEN hrp_demod (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(lock was not applicable because the clone had no locked file beside it). The misses:

=============================  ============================================================================
item                           figure
=============================  ============================================================================
setup, func, slow              -0.28566 ns, u_fetch.pipe2_phase[1] to u_combiner.g_window[0].g_row[3].row_q[49];
                               12 of 19,156 endpoints, -1.358 ns in all
hold, shift                    -0.19236 ns slow (smp_data[56] to u_ring.beat_data[56]), -0.10928 ns typ,
                               -0.065557 ns fast; 17 to 19 of 28,663 endpoints
slew, func and shift           11 pins at the slow corner, worst place15056/A 4.985 ns against 2.507 ns
capacitance                    2 to 3 pins, worst place18628/X 340.2 fF against 300 fF
clock-pin slew, typ            391.44 ps at u_reg_cdc.core_alive[0]/CLK against 150 ps; 27 of 9,317 pins
port skew, shift, core_clk     1.3475 ns against 1.2 ns (u_ring.beat_data[5] at 4.705 ns, mean 3.357 ns);
                               41 of 9,317 port registers
=============================  ============================================================================

Port skew in func mode passed for core_clk (0.3607 ns against 0.5 ns) with 16d86ab's tree settings, which
fd7d29b brought back for it. The clock report of the same ``make`` (final database) gives core_clk's registers
2.747 to 3.781 ns at the slow corner (1.034 ns spread, 3.314 ns mean; 2.13 ns on 882bbb8's route) and the
skew between registers that exchange data up to 2.159 ns (99th percentile 1.050 ns, 9,219 of 16,314 pairs over
0.3 ns): the aim of about 0.3 ns is not met.

Sign-off of the second ECO database
-----------------------------------

``signoff run signoff/hrp_demod.toml --record --out build/signoff/record2 -j 8`` on the ECO database of 73e684b
wrote runs/signoff.csv and ended::

    SIGNOFF FAIL hrp_demod (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

electrical failed only on its pending row, under which nothing failed any more (19 of 20 items passed; the row
was removed). What stays open:

=============================  ============================================================================
item                           figure
=============================  ============================================================================
setup, func, slow              -0.018832 ns, smp_data[26] to u_ring.beat_data[26]; 5 of 19,156 endpoints,
                               -0.06146 ns in all (the flow's extraction read +0.034 ns on these paths)
hold, shift                    -0.19252 ns slow (smp_data[56] to u_ring.beat_data[56]), -0.11464 ns typ,
                               -0.068571 ns fast; 17 to 19 of 28,663 endpoints
clock-pin slew, typ            392.98 ps at u_reg_cdc.core_alive[0]/CLK against 150 ps; 27 of 9,317 pins
port skew, shift, core_clk     1.3511 ns against 1.2 ns (u_ring.beat_data[5] at 4.711 ns, mean 3.359 ns)
=============================  ============================================================================

Every other check passed: drc (590 KLayout rules, 0 violations), lvs, ir (2.22 mV on VDD, 1.97 mV on VSS,
0.185%), routing, antenna, equiv, gatesim, bench (17 runs), coverage (99.69% of lines, 98.39% of branches),
mutants (27 of 30, control 19 of 20), crossings, power (55.44 mW at the bench's workload, typ). The cell area is
1,258,669 um2 and the macro area 539,884 um2, 68.8% of the core; the ECO stage added 5 driver buffers and the hold
buffers to the final database's 1,789,656 um2 of design area.

Hand-off views
--------------

``make views VIEWS_SOURCE=build/flow/7_eco`` and ``make views-check VIEWS_SOURCE=build/flow/7_eco
VIEWS_SIGNOFF=build/signoff/record2`` on 4 threads made and read back every view of this database::

    SDC, netlist and SPEF in OpenSTA against sign-off's slack (ns)
      func   slow_1p08V_125C  setup   -0.018832  -0.018832 equal
      func   slow_1p08V_125C  hold     0.122732   0.122732 equal    estimate: the worst path ends at an SRAM, ...
      func   typ_1p20V_25C    hold     0.141435   0.141435 equal    estimate: the worst path ends at an SRAM, ...
      shift  slow_1p08V_125C  hold    -0.192523  -0.192523 equal
      ...                                                            (12 of 12 equal)
    views check: 0 failed, 32 s

The small top placed the block legally at each corner with 250 of 250 pins equal to the database's, Metal1 to
Metal5 obstructed whole, 260 TopVia2 arrays on each supply and 415 timing arcs; the GDS has 250 of 250 pins
labelled and 346 cells. The Liberty models have no port on SRAM timing. The pin table of the integration notes
was generated again from this LEF (``scripts/pin_table.py``); smp_rst_n, smp_valid, smp_overflow and several
CIR and AHB pins moved from the table of c26fc2d's route, since the pins are placed from the placement.

Reference check
---------------

``make reference``, ``make reference-check`` and ``make reference-check-85`` on 2101841's synthesized netlist::

    instances                      IHP    sky130
    without buffers, ties        49720     50012
    with buffers, ties           51424     52529
    reference_check: PASS (17 cases)             at the bench's clocks
    reference_check: FAIL (13 of 17 cases)       sky130 netlist at 11.765 ns (85 MHz)

At 85 MHz basic, core_reset, hclk_reset and ring_lap are equal, as at c26fc2d; the other 13 sky130 runs end in
a ring overflow or, for sfd_margin, a late SFD (run record "Reference check at b70f007", At the sky130 part's
own clock).

Causes of what stays open
-------------------------

* Hold in shift mode on the sample inputs. In shift mode core_clk reaches the ring's beat registers through
  the sample clock mux and the whole sample tree, so they clock up to 1.35 ns after the mean of the port
  registers that the input delays count from (the same figure breaks the shift-mode port skew). The same
  paths carry func-mode setup of smp_clk with little room (+0.031 ns after the first ECO and +0.034 ns after
  the second by the flow's extraction, with hold buffers for func mode in them), so delay on the data path would move the miss to func setup; the
  cause is the tree, which the ECO stage does not change.
* Clock-pin slew. The leaf net clknet_5_22_0_core_clk_regs has its buf_8 driver at (479, 1590 um) and a
  load, u_reg_cdc.core_alive[0], at (507, 977 um): 1,880 um of routed wire and 0.35 pF. The tree builder
  clustered registers that the placement keeps apart.
Hold margin at global route
---------------------------

Three runs from clean clones on 8 threads share synthesis, placement and the clock trees (their inputs are
equal up to the global-route stage): 49,720 logic cells, setup -0.004 ns after placement, -0.260 ns (TNS
-0.900 ns) after the clock trees with hold +0.096 ns at the fast corner, design area 1,752,281 um2 after the
shift-mode stage. The clock trees are 16d86ab's settings again (fd7d29b). The global-route stage repairs
slew, capacitance and long wires (1,905 buffers in 1,286 nets), then setup from -3.004 to -0.628 ns (41
endpoints), in all three runs alike. They differ in the hold margin of the stage's hold repair.

=========  ===========================================  ==============================================
margin     hold repair at global route                  end of the stage
=========  ===========================================  ==============================================
0.25 ns    10,504 endpoints; 4,654 cells added when     stopped in the repair: the resizer's reroute
(fd7d29b)  the stage stopped                            overflowed (GRT-0232, four combiner cells near
                                                        x 630 um, y 1,065 to 1,173 um, one track each)
0.15 ns    1,801 endpoints; 1,596 cells added;          setup -2.329 ns (TNS -41.5 ns), below the bar of
(85cd806)  legalization moved cells up to 161 um        -0.85 ns; hold +0.081 ns
0.1 ns     256 endpoints; 33 cells added                setup -0.666 ns (TNS -12.1 ns), smp_clk
(2101841)                                               -0.278 ns; hold +0.042 ns; overflow 0; carried on
=========  ===========================================  ==============================================

A fast-corner histogram of the global-route estimate on the clock-tree database (before repair) explains the
counts: 255 endpoints lie below 0.1 ns, 1,799 below 0.15 ns, 7,862 below 0.2 ns and 10,463 below 0.25 ns.
Nearly every short register-to-register path sits between 0.15 and 0.25 ns at the fast corner, so a margin
there pads the whole design. At 0.15 ns the worst path after the stage was the crossbar's row wire
u_combiner.wb_data[53]: its o21ai_1 driver and six loads lie 285 um apart (half-perimeter), but the rerouted
net carried 0.37 pF and a slew of 5.69 ns, a detour around the combiner cells that the hold buffers had filled.
A full global route of that database instead of the incremental one read -1.191 ns for setup and moved hold to
-0.348 ns, so the incremental route was not the only cause and the hold buffers were. The stage went back to the
0.1 ns margin of the placement stages, and the ECO repairs the hold that extraction shows.

The cell counts are those of the legalizer's summaries in the stage's log (69,397 cells before the hold repair in
all three runs); the resizer's own line reports only its last pass ("Inserted 6 hold buffers" at 0.15 ns). The
comment in flow/config_route.tcl of 2101841 gives about 6,000 and about 3,000 hold buffers for the two larger
margins; the logs count the 4,654 and 1,596 cells above, and the comment was corrected after release 1.0.
