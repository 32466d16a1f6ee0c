Release 2.0: layout of the repaired RTL
=======================================

Release 2.0 is to be the first layout of the RTL that holds ECO 1's changes (8102f7b) and the RTL repairs since
then: the status and configuration handshakes after a core reset, the payload timing threshold's default of 4,
the unsigned lane index of the window rotation, and the payload read ahead during the PHR decode with its counts
held until the PHR is accepted (1ec5d6f to ca1471d, which replaced 55614f6's wait for the decoded PHR). Its
database is that of the release run of 008a8f8, continued at 09446f6 from the ECO stage, and signs off (Release
run of 008a8f8). The runs below are those that decided the synthesis, the global route script, the RTL's timing
repairs and the port registers' clocks; every one was at 8 threads unless the row of runs/README.rst says 4.

Synthesis within the cell limit
-------------------------------

With the locked limits' 33,000 planned cells the size check allows 49,500 cells, buffers and ties aside. At
2fab466's RTL the netlist with Kogge-Stone adders throughout had 50,084 (sign-off's count). Han-Carlson adders
throughout gave 49,005, Sklansky 49,173. At placement (4 threads) Han-Carlson read -0.651 ns on core_clk against
-0.092 ns, on the window address path, so the adders of the window fetch, the timing loop and the combiner keep
Kogge-Stone, the units with the least slack in both placements, and the rest take Han-Carlson (faf5e5c). That
netlist had 49,066 cells, and 49,120 with the repairs (29d9242), within the limit. Adding the carrier loop to the
Kogge-Stone set gave 49,746, above it.

Global route
------------

The global route stage routes, repairs slew, capacitance, setup and hold on the route's parasitics, reroutes,
buffers weak drivers and checks setup against the flow's limit of -0.85 ns. Its repairs reroute incrementally
after every change.

* 8102f7b's placement at 4 threads: the first route needed 77 extra congestion iterations, and repair_design's
  first reroute stopped::

      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  on one track over capacity at (612, 1,382) um, inside the crossbar box.
* 29d9242's placement, release 1.4's script (47be9d9's grt.tcl), run twice on the same tree database with the
  same figures: repair_design stopped on GRT-0232 after about 25 minutes, on five gcells one track over capacity,
  vertical, at x 432 to 540 um and y 1,137 to 1,231 um, between the SRAM column and the crossbar box (x from
  541 um). The nets there are the ring banks' read data, window rows of the combiner and their clocks.
* 29d9242's placement, 1d5354f's script, in which the repairs' reroutes allow congestion with two congestion
  iterations each and a whole route after them must end without overflow: the repairs ran to the end and the
  whole route ended with no overflow (33.02% of the resources used, 5 minutes 53 seconds). Setup then missed the
  limit, and the stage stopped::

      slack: setup  slow   core_clk            26214     -1.056    -28.009
      slack: hold   fast   core_clk            26214     -0.090     -1.625
      Error: grt.tcl, 61 setup slack -1.056 ns at global route, below -0.85 ns

  The same script on the same tree database in another build folder gave the same lines. repair_timing had
  taken setup from -2.984 ns (958 endpoints) to -0.984 ns (88) before the hold repair.

An earlier commit (4cd71b2) returned to release 1.4's script on the belief that the allowed congestion made the
repairs slow: two runs with congestion allowed had been stopped by hand, one after about 10 and one after about
20 minutes in repair_design. The run of release 1.4's script on the same placement then spent as long in the same
step before it stopped, so the belief was wrong, and ebb352e restored the allowed congestion.

The worst path at global route runs from u_frame.pay_symbols[5], on a gated clock of frame control, through the
compare with the fetch's payload index into the enable of the fetch's symbol clock gate
(u_fetch.u_sym_gate.u_gate/GATE), a clock-gating check. Its data arrive at 11.21 ns against 10.16 ns required.
The launch clock reaches the counter 3.99 ns after the edge, through frame control's clock gate, and the capture
clock reaches the fetch's gate 2.05 ns after it, so the tree takes 1.9 ns of the period. The data spend 1.3 ns
in six buffers of a long wire from frame control and 0.6 ns in two more before the gate, and the o21ai_1 in
front of them drives a 1.31 ns slew.
The hold repair stopped at -0.090 ns on core_clk and -0.028 ns on smp_clk.

What it needs
-------------

The enable of the fetch's symbol gate has to be taken from a register: the compare of pay_index against
pay_symbols, and pay_len_valid, registered one cycle ahead of their use, so that the gate's enable starts at a
flop beside it, or the counter moved off its late gated clock. That is an RTL change of the window fetch, to be run through the bench, the trace check and a new
route. No route was started from the stopped database, because its setup lay 0.2 ns past the limit that the flow
sets for its estimate's accuracy.

The next endpoints of the stopped database, read with the clock tree propagated and the stage's global-route
parasitics (slow corner, 37 endpoints below +0.1 ns)::

    -0.874 u_fetch.u_sym_gate.u_gate/GATE
    -0.473 u_timing.g_cand[0].zone_low_ones$_DFF_PN0_/D
    -0.457 u_timing.g_cand[1].zone_low_ones$_DFF_PN0_/D
    -0.437 u_timing.acc[33]$_DFF_PN0_/D
    -0.379 u_combiner.g_select[1].unit_q[28]$_DFF_PN0_/D
    -0.312 u_carrier.nco_freq[31]$_DFF_PN0_/D
    -0.312 u_timing.g_cand[0].zone_negative$_DFF_PN0_/D

(This reading gives the gate -0.874 ns where the stage's report gave -1.056 ns; the stage read the parasitics
that it estimated itself, this reading the SPEF files that it wrote.) After the gate, the timing loop's zone flags
lead: zone_low_ones tests the low 33 bits of the final sum for all ones, which the two carry-save rows give
without the carry chain (the sum is all ones exactly where the rows' bits differ everywhere). That is not
changed yet.

The window fetch now takes the payload term of the gate's enable from a register, pay_more, one cycle behind
pay_len_valid and the compare of pay_index against pay_symbols. pay_index moves only on an issue, and the cycle
after an issue has settled low, so no issue reads pay_more before it has taken the moved index; pay_symbols moves
only while pay_len_valid is low. An assertion in the window fetch fails on any payload issue with pay_len_valid
low or pay_index at the count. ``signoff run --only design,bench`` passes 17 of 17 with it; with pay_more held
at 1 (a copy, not committed) the assertion fails in the carrier and cir_span runs. Coverage, mutants, the trace
check and the layout have not been run on this RTL.

A placement with the crossbar box at density 0.6 instead of 0.7 (a clone of 410cab0, not committed) stopped in
the clock tree stage::

    Error: cts.tcl, 155 no core_clk arrival at delaybuf_126_core_clk/X

so the tree script's arrival query fails on some placements. That was not pursued.

======================================  ==========  ==========  ==============
29d9242, 8 threads                      WNS (ns)    TNS (ns)    hold, fast (ns)
======================================  ==========  ==========  ==============
placement                               -0.301      -1.498
clock tree                              -0.155      -0.799      +0.096
global route, 1d5354f's script          -1.056      -28.009     -0.090
======================================  ==========  ==========  ==============

Not run: detailed routing, the ECO stage, sign-off, the hand-off views and the own checks on the layout. The
reference check at the bench's clocks ran on the synthesized netlist of this RTL and passed (17 of 17 cases),
with 49,120 IHP against 50,262 sky130 logic cells.

Runs of 651ddff and 9daa36d
---------------------------

651ddff restored the payload read-ahead and added the held counts. A run of it in the working build folder
(placement -0.489 ns, clock tree -0.765 ns) led at the clock tree with frame control's counters::

    -0.765 u_frame.pay_count[30]$_DFF_PN0_/D
    -0.69  u_frame.comb_cycles[30]$_DFF_PN0_/D

The path ran from the byte FIFO's count through frame_end and phr_accept, the select of the held count, into a
32-stage ripple sum. Its global route was stopped by hand after repair_timing ended at -1.703 ns on the same
endpoint. 7057476 registers the commit (pay_commit one cycle after the PHR is accepted), so the sums start at
registers.

The release run of 9daa36d (``make signoff SIGNOFF_ARGS="--release --record"`` in a clean clone with an empty
build folder) passed placement (-0.184 ns) and the clock tree (-0.365 ns, hold +0.060 ns at the fast corner).
Global route ended with no overflow (31.05% of the resources) and stopped on setup::

    slack: setup  slow   core_clk            26406     -1.784    -35.427
    Error: grt.tcl, 61 setup slack -1.784 ns at global route, below -0.85 ns

The stopped database, read with the tree propagated and the stage's parasitics (slow corner)::

    -1.05 u_carrier.nco_freq[31]$_DFF_PN0_/D
    -0.88 u_carrier.nco_freq[30]$_DFF_PN0_/D
    -0.70 u_carrier.theta[31]$_DFFE_PN0P_/D
    -0.26 u_combiner.g_slot[0].slot_q[181]$_DFF_PN0_/D
    -0.13 u_carrier.rot_q[26]$_DFF_PN0_/D
    -0.08 u_bytes.entry_last[6]$_DFFE_PN0P_/D

The NCO's frequency sum from freq_step[1] was mapped as a ripple of 32 nand3 stages (7.9 ns of the 8.33 ns period)
with 0.61 ns of clock skew against it (launch 3.66 ns, capture 3.05 ns). 1ec5d6f had put a restore branch
(nco_freq from the copy taken before the first payload update) in the NCO register, with theta held in that
branch, and its synthesis chose the ripple; 29d9242's run had the same endpoint at -0.31 ns. 8045441 leaves the
NCO register as it was and shows the copy through a multiplexer on the status output instead (phr_shown, set on
pay_drop). Its netlist had 49,518 cells by sign-off's count, over the size check's 49,500, and ca1471d holds the
combiner cycles of the read-ahead in 7 bits instead of 10 (at most about 100 cycles, 37 to 46 in the bench), which
gave 49,472 (flow's count) and passes the size check.

==============================  ==========  ==========  ================  ========
run                             WNS (ns)    TNS (ns)    hold, fast (ns)   overflow
==============================  ==========  ==========  ================  ========
651ddff placement               -0.489      -3.611
651ddff clock tree              -0.765      -6.479      +0.084
9daa36d placement               -0.184      -1.066
9daa36d clock tree              -0.365      -2.203      +0.060
9daa36d global route            -1.784      -35.427     +0.003            0
==============================  ==========  ==========  ================  ========

The bench passed 17 of 17 at each of these commits. The trace check at 6b9c7b9 matched 84 of its 87 runs
(signoff/pending), and the reference check at 85 MHz at 651ddff gave 4 of 17 equal streams, with overflows after
290 to 293 payload symbols, as before 55614f6.

Run of ca1471d
--------------

The run of ca1471d (``make grt`` in a clean clone with an empty build folder) placed at -0.598 ns and stopped in
the tree stage::

    Error: cts.tcl, 155 no core_clk arrival at delaybuf_144_core_clk/X

The stage feeds each scan clock mux's test input from a core_clk tap chosen by its arrival, and two taps driven by
the tree builder's delay buffers (delaybuf_144_core_clk and delaybuf_145_core_clk) had none at the slow corner.
096f55d leaves out an empty tap, which was not the cause, and 8f7d0a1 leaves out a tap whose driver has no
core_clk arrival and names it in the log. Why those two buffers have no arrival was not found. With that, the
tree stage ended at -1.525 ns (hold +0.099 ns at the fast corner), led by the one-cycle window address::

    -1.53 u_fetch.rd_addr[22]$_DFF_PN0_/D
    -1.36 u_fetch.rd_addr[38]$_DFF_PN0_/D
    -1.02 u_fetch.u_sym_gate.u_gate/GATE
    -0.66 u_frame.comb_cycles[31]$_DFF_PN0_/D

The worst path starts at u_fetch.sym_pay on the fetch's gated symbol clock, 0.70 ns later than the capture
clock, and spends 1.5 ns in two long wires (0.72 and 0.75 ns) on its way through the window's start sum. On
9daa36d's placement the same endpoints lay above -0.31 ns at this stage. The global route was stopped by hand at
its start, because the other runs lost 1.1 to 1.4 ns from the tree stage to global route, which puts this one far
past the flow's limit of -0.85 ns.

The three runs show the window address, the carrier NCO and frame control's counters each in turn at the head of
the setup list after small RTL changes elsewhere, because synthesis restructures the whole flat netlist (49,321,
49,389 and 49,472 cells) and placement follows it. The next attempt needs those paths made robust in the RTL
rather than a fourth run of the same kind: the window address from registers on one clock, and the NCO sums with
a carry network that synthesis keeps.

==============================  ==========  ==========  ================
run                             WNS (ns)    TNS (ns)    hold, fast (ns)
==============================  ==========  ==========  ================
ca1471d placement               -0.598      -5.473
ca1471d clock tree              -1.525      -20.310     +0.099
==============================  ==========  ==========  ================

A trial on ca1471d's RTL (a copy, not committed) took the window's read addresses and rotation from win_start,
the core_clk register of start_now, in place of start_now itself. An issue needs a settled cycle, so the two
are equal at every issue, and an assertion held the bench to that: 17 of 17 passed, and the trace check matched
the same 84 of 87 runs. It removes the fetch's gated symbol registers from the address path. Its synthesis had
49,657 logic cells (the flow's count), over the size check's 49,500, so it was not taken further. A copy with
settled forced high did not make the assertion fail in the bench, so the assertion was not seen to fail.

Not run on any of these RTLs: detailed routing, the ECO stage, sign-off, the hand-off views and the own checks on
a layout.

Synthesis mapping, 8428f23 to 92c01d8
-------------------------------------

8428f23 takes the window address from win_start and registers the samples-ready flag a cycle ahead (both held by
assertions, run record above and Verification). Its placement and tree (8 threads, build folder dev26) read
-0.277 and -0.023 ns, led by frame control's comb_cycles, whose 25-bit carry was a chain of nand2 and nor2b
stages::

    u_fetch.comb_busy/Q ... 25 x (sg13g2_nand2_1, sg13g2_nor2b_1) ... u_frame.comb_cycles[31]/D   -0.28 slack

Its netlist had 49,502 logic cells by sign-off's count, 2 over the size check, and 5ac3b89, which changes one
register of the carrier loop, gave 49,903 by the flow's count. The cause is ABC's single mapping of the flat
netlist. Its map command reported a critical delay of 218 ns in its own wire-load model, took no delay target
(``-D`` and ``map -D`` gave the same netlist), and recovered area on every other path up to that depth. Which
sum became a ripple chain, and the count, then follow from small changes anywhere: the carrier NCO at 9daa36d,
frame control's counters at 651ddff and 8428f23, the timing loop with the mapping below.

Trials at 8 threads on the same placement script, each from synthesis (build folders dev26 to dev28). Cells are
the flow's count:

=====================================================  =======  ==========  ==========  ==========  ==========
synthesis                                              cells    placement   TNS         tree        TNS
=====================================================  =======  ==========  ==========  ==========  ==========
8428f23, map (present script)                          49,511   -0.277      -1.492      -0.023      -0.102
8428f23, ``dch -f`` before map                         49,236   -0.364      -2.263      -0.340      -0.628
8428f23, &nf for the whole netlist                     42,881   -0.677      -3.229      -1.154      -4.053
5ac3b89, &nf, map for delay on the cones of the        43,565   -0.346      -2.043      -0.429      -2.262
timing loop's zone and acc, the counters, the NCO
5ac3b89, &nf, map for delay outside the combiner       42,917   -0.505      -1.612      -0.564      -3.759
the same with the two-sum dead zone (w1)               42,957   -0.473      -7.624      -0.432      -2.615
cf0f203 (the same with the counters' carry select)     43,170   -0.221      -0.758      -0.323      -2.250
=====================================================  =======  ==========  ==========  ==========  ==========

With &nf alone, the timing loop's dead-zone sum led at -1.154 ns after the tree: 36 gates from acc[33] through its
complement, the 3:2 row and an alternating o21ai and a21oi carry chain. The cones of the registers outside the
combiner are now mapped first with area recovery off, and the combiner with &nf (92c01d8). The timing loop forms
both dead-zone sums and picks the sign by acc[33], and the step and payload counters add the late count of the
cycle as a select between a sum and its increment (cf0f203). Hold after the tree of cf0f203 reads +0.077 ns at
the fast corner, and the design area 1,769,547 um2 against 1,781,355 um2 for 8428f23.

The 8428f23 run's global route was stopped by hand during its setup repair, after its first route (76 congestion
iterations, 48 gcells over, 15.5 minutes) and its repair_design (about 50 minutes); it began its setup repair at
-0.539 ns. The other trials stopped after the tree.

Release run of 92c01d8
----------------------

``make signoff SIGNOFF_ARGS="--release --record"`` in a clean clone with an empty build folder. Placement and the
tree equal the trial's last row. The first global route needed 31 congestion iterations and ended without
overflow in 3 minutes 35 seconds (33.21% of the resources), against 76 iterations and 48 gcells over for
8428f23's netlist. repair_design then buffered 1,519 long wires (2,794 buffers, +2.7% area) and the setup repair
began and ended::

       0* |  ... |   -2.949 |     -398.1 |     -356.4 |    770 | u_fetch.rd_addr\[31\]$_DFF_PN0_/D
    final |  ... |   -1.040 |     -213.5 |      -34.5 |     83 | u_combiner.g_lane\[0\].u_lane.term_im\[15\]

The hold repair ended at +0.011 ns. The whole route after the repairs then stopped the stage::

    Total          1743869        639421           36.67%             1 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

on two gcells one track over capacity, horizontal, at (626.4, 1548.0) and (583.2, 1332.0) um in the crossbar box,
among repair buffers, lane sample nets and two window-row clock nets. A run of the same commit in the build folder
dev28 gave the same lines.

.. image:: place_92c01d8.png

The placement (runs/place_92c01d8.png, the placement stage's own picture, reduced): the eight ring macros in the
west column, the CIR macro at the north edge, the logic at 62% of the free area.

The window address path at the start of the repair ran from u_fetch.sym_pay through the issue terms into the
select of all 64 address registers, which sit at the macros. After the tree it read +0.026 ns with 3 ns of
buffered wire on the issue net; with the route's wires it led at -2.949 ns. 0a137ab loads the registers in
every cycle that is not a row step, so issue no longer reaches them. The combiner lane's product at -1.040 ns is
the &nf mapping of the lane multiplier, the one unit mapped for area; mapping the combiner with the map script
instead gave 49,938 cells, over the limit.

Global route of 0a137ab
-----------------------

``make grt`` of 0a137ab's tree in the build folder dev29 (8 threads, 43,159 cells). With the issue off the address
registers, the first route used 28.93% of the resources with no overflow, the long-wire repair added 1,875
buffers, and the setup repair began at -2.108 ns on the crossbar select (u_combiner.g_select[5].unit_q) and ended
at -1.568 ns on the carrier's rotation. The whole route after the repairs ended without overflow (29.61%), and
the stage stopped on setup::

    slack: setup  slow   core_clk            26380     -1.644    -56.860
    slack: hold   fast   core_clk            26380      0.043      0.000
    Error: grt.tcl, 61 setup slack -1.644 ns at global route, below -0.85 ns

The stopped database, read with the tree propagated and the stage's parasitics (slow corner)::

    -1.19 u_carrier.rot_q[26]$_DFF_PN0_/D
    -0.85 u_carrier.rot_q[24]$_DFF_PN0_/D
    -0.83 u_combiner.g_select[0].unit_q[39]$_DFF_PN0_/D
    -0.72 u_fingers.proj_high[15]$_DFF_PN0_/D
    -0.50 u_combiner.g_slot[0].slot_q[181]$_DFF_PN0_/D
    -0.42 u_carrier.nco_freq[31]$_DFF_PN0_/D

The rotation's worst path runs from u_carrier.prod_q[5] through about 30 adder stages of small cells (slews up
to 0.48 ns), mapped for delay but still a chain. The next attempt needs the carrier's rotation sum, the crossbar
select and the finger projection shortened in the RTL, then a new route.

synth's generic ABC pass, 8ee4ea5
---------------------------------

The rotation's chain came from synthesis, not from the mapping for delay: ``synth -run fine:check`` runs ``abc
-fast`` on the generic gates after the prefix techmaps and turns their networks into carry chains before the
final mapping sees them. 8ee4ea5 leaves that pass out (``-noabc``). On 0a137ab's RTL, in the netlist alone
(OpenSTA, ideal clocks, no wires), the rotation sum to rot_q[26] went from 33 gates and 5.22 ns to 23 gates and
3.81 ns, and the finger projection to proj[23] from 6.76 to 5.23 ns. The run in the build folder dev30 (8 threads):

=====================================  =======  ==========  ==========  ==========  ==========
synthesis, 0a137ab's RTL               cells    placement   TNS         tree        TNS
=====================================  =======  ==========  ==========  ==========  ==========
with synth's abc -fast (dev29)         43,159   -0.558      -2.299      -0.679      -3.157
without it, 8ee4ea5 (dev30)            44,055   -0.020      -0.020      -0.072      -0.287
=====================================  =======  ==========  ==========  ==========  ==========

Hold after the tree reads +0.089 ns at the fast corner, and sign-off's size check counts 44,046 cells.

Its global route (dev30) is the first of the repaired RTL to pass the stage. The first route needed no
congestion iteration beyond the stock ones and ended without overflow in 34 seconds (27.82% of the resources).
The long-wire repair added 1,386 buffers, the setup repair ended at -0.691 ns (u_timing.mac_factor[17]), the hold
repair at +0.058 ns, and the whole route after the repairs had no overflow (27.93%)::

    slack: setup  slow   core_clk            26443     -0.695    -11.546
    slack: hold   fast   core_clk            26443      0.057      0.000
    [INFO GRT-0012] Found 0 antenna violations.

Its detailed route was started from that database in the same build folder and was in its fourth pass, with
25,240, 8,987 and 8,109 violations after the first three, when that build folder was given up; its end was not
seen. The release run of 008a8f8 below builds the same global route (the same slack lines) and routes it.

Port skew of 7acf7f2's route
----------------------------

A run of ``make signoff`` of 7acf7f2 from a clean checkout, in a build folder that is not one of this
project's, failed on four items that signoff/pending does not cover (its flow is that of the dev30 global route
above)::

    hrp_demod:clocks:port_skew/func/slow_1p08V_125C/core_clk: 0.63058 ns (at most 0.5), u_frame.comb_cycles[21]$_DFF_PN0_/CLK at 2.358, mean 2.989; 1 of 741 port registers over
    hrp_demod:record:cell_area_um2: 1.2422e+06, recorded as 1.2768e+06 (within 2.55e+04)
    hrp_demod:record:synth_cells: 45781, recorded as 51415 (within 1.03e+03)
    hrp_demod:record:wire_length_um: 3.5894e+06, recorded as 3.9851e+06 (within 7.97e+04)

That run's other figures are not in this record.
u_frame.comb_cycles[21] ends scan chain 2 (build/flow/scan_chains.txt), so in func mode it launches the
scan_out[2] port path. The tree builder hangs it on a leaf near the root: the flow's extraction of the same route
(release run of 008a8f8 below, final stage) puts it 0.661 ns ahead of core_clk's mean (2.476 against 3.137 ns),
and the other 742 registers on core_clk's port paths within 0.3 ns of it.

The three record items compare with release 1.4's figures in runs/signoff.csv. The synthesis since 92c01d8 and
8ee4ea5 (Synthesis mapping, synth's generic ABC pass) has 5,634 fewer cells than release 1.4's by the record's
count, and cell area and wire length follow. The record is renewed from release 2.0's database (Release run of
008a8f8).

Clock strings at the tree stage, c72b70a
----------------------------------------

c72b70a gave each register on a port path more than 0.3 ns ahead of its clock's mean, at the clock-tree stage's
placement estimate, a string of buf_2 stages at its clock pin. On 7acf7f2's placement (build folder dev32) the
stage found 743 port registers on core_clk, 422 on hclk and 68 on smp_clk; on core_clk comb_cycles[21] lay
0.551 ns ahead of the mean (2.922 against 3.474 ns) and three more 0.31 to 0.33 ns ahead. Four strings of 15
buffers brought them within 0.296 ns, and setup and hold after the stage read as on 7acf7f2 (-0.072 ns, TNS
-0.287 ns; hold +0.089 ns at the fast corner). A window of 0.2 ns took 141 registers and 289 buffers, and setup
after the stage fell to -0.122 ns (TNS -0.656 ns).

Its release run (clean clone, empty build folder) stopped at global route::

    slack: setup  slow   core_clk            26443     -0.963    -10.029
    slack: hold   fast   core_clk            26443     -0.006     -0.006
    Error: grt.tcl, 61 setup slack -0.963 ns at global route, below -0.85 ns

The first route had no overflow (27.86%), the long-wire repair added 1,407 buffers, and the setup repair began at
-1.965 ns at u_fetch.u_release_gate's enable and ended at -0.690 ns on u_timing.mac_factor[17]. After the reroute
the release gate's path led again: it runs from u_ring.u_open_sync.g_bit[0].u_stage2, whose first buffer stands at
(225, 1792) um, through a nand4 and a nand2 placed 1.4 mm south, at (748, 435) um, and back to the gate at (246,
1890) um, 3.5 ns of it in wire buffers. The placement is 7acf7f2's, whose global route read -0.695 ns; the 15
buffers and their legalization changed the course of the repair. The strings moved to the ECO stage (008a8f8),
where the flow's extraction of the routed database gives the arrivals that sign-off judges, and every stage
before it is 7acf7f2's.

Release run of 008a8f8
----------------------

``make signoff`` of 008a8f8 in a clean clone with an empty build folder (build folder rel36, 8 threads). Every
stage to the final database has 7acf7f2's inputs, and the slack lines up to global route equal dev30's:

=======================  ==========  ==========  ===================================
stage                    WNS (ns)    TNS (ns)    hold, fast (ns)
=======================  ==========  ==========  ===================================
placement                -0.020      -0.020
clock tree               -0.072      -0.287      +0.089
global route             -0.695      -11.546     +0.057
final, extracted         +0.158      0           +0.040 core_clk, +0.027 smp_clk
=======================  ==========  ==========  ===================================

Synthesis gave 44,055 logic cells by the flow's count (44,046 by sign-off's). Global route took 28 minutes and
detailed route 40, with three antenna rounds (5, 1 and 1 diodes); the router ended with 0 violations, and
check_antennas still read one net after the third round, which sign-off's antenna check does not find (0 nets).
The utilization after routing is 68.0%.

The final stage read core_clk's 743 port registers on the flow's extraction at 2.476 to 3.381 ns against
core_clk's mean of 3.137 ns, at most 0.661 ns from it (comb_cycles[21]); hclk's 422 lay within 0.130 ns and
smp_clk's 68 within 0.324 ns. The first func ECO pass gave comb_cycles[21] seven buf_2 stages (launch slack
4.957 ns) and then ran the repairs meant for an input that misses: repair_design buffered one net, and the hold
repair at the stage's margin of 0.1 ns took 150 endpoints with 144 buffers. The incremental route
left congested guides and the detailed router stopped::

    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 155 DRT-0352

09446f6 repairs a clean input's strings for hold alone, and every pass to 0.03 ns. The run went on in the same
build folder at 09446f6, where make redid the ECO stage alone, since its script alone had changed:

* func, first pass: seven stages for comb_cycles[21], 3 hold endpoints with 5 buffers, 16 nets changed, 0
  router violations. core_clk's port registers then lay within 0.293 ns of the mean.
* func, second pass: nothing to repair.
* shift: hold began at -0.168 ns (u_ring.beat_data[3], a sample input's register, with the sample tree below
  core_clk's) and 50 endpoints took 48 buffers, 0 router violations.

``--release`` and ``--record`` together end in ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``, so ``signoff run signoff/hrp_demod.toml --record`` judged the ECO database first:
SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable), and it wrote
runs/signoff.csv (571cac6). ``make signoff SIGNOFF_ARGS=--release`` at 571cac6 then ran in the same build folder,
where make rebuilt nothing::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hrp_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record run's, the RTL simulation's run time aside.

Sign-off's figures:

==========================================  ==========================================================
item                                        figure
==========================================  ==========================================================
setup, slow corner, func                    +0.158 ns, u_fetch.win_start[5] to u_fetch.rd_addr[39]
hold, fast corner                           +0.034 ns (func and shift); +0.084 ns at the slow corner
port skew, func, slow corner                core_clk 0.279 ns (of 0.5), hclk 0.123 ns (of 0.6), smp_clk 0.282 ns (of 0.5)
port skew, shift, slow corner               0.701 ns (of 1.2)
clock-pin slew at typ                       96.9 ps (of 150)
static IR drop                              0.356% on VDD (4.27 mV), 0.157% on VSS
cells, area                                 44,046 logic cells; cell area 1,238,791 um2; 68.0% of the core
wire length                                 3,584,339 um; 0 router violations, 0 opens, 0 shorts
DRC, LVS, antenna                           590 rules passed; LVS passed; 0 nets break an antenna rule
power at the bench's workload               57.0 mW
bench, coverage, mutants                    17 of 17; lines 99.57%, branches 99.20%; 28 of 30, 20 of 20 control
==========================================  ==========================================================

The sign-off item that failed on 7acf7f2 now reads::

    port_skew/func/slow_1p08V_125C/core_clk: 0.2787 ns (at most 0.5), u_rs.g_store[1].stages[1]$_DFF_PN0_/CLK at 2.709, mean 2.988; 0 of 741 port registers over

Sign-off's rtl check passed with a note that 30 of its 29,954 compare points (u_timing.mac_factor and others)
rest on 20,000 random cycles, not on a proof; its mutants check names survivors 3 and 10, argued under
Verification, Mutants.

The own checks of the release run's make, at 571cac6 on the ECO database:

==========================  ====================================================================================
check                       result
==========================  ====================================================================================
check-floorplan-final       29,460 passed, 0 failed; 68.0% placed
clock-report                core_clk registers 2.334 to 3.552 ns, mean 2.988 ns (slow); between registers that
                            exchange data 0.779 ns worst on core_clk, 0.536 ns at the 99th percentile (pending),
                            0.340 ns on smp_clk, 0.155 ns on hclk; 3,938 clock buffers
scan-sim                    8 of 8 chains
fourstate                   pass
fetch-fourstate             pass
cdc-reset                   pass
trace-check                 84 of 87 runs; smp_reset's frame 4 fails in ihp6, sky130 and ihp4_slow (pending);
                            every RS block's bytes within 296 of the interface's 297 cycles
antenna-strict              0 violations of 31 rules
==========================  ====================================================================================

``make signoff`` therefore ends with exit 1 on the trace check, as the same make did at 09446f6; the sign-off
verdict is SIGNOFF PASS.

.. image:: route_008a8f8.png

The routed database (runs/route_008a8f8.png, the final stage's picture, before the ECO stage's 60 cells): the
eight ring macros in the west column, the CIR macro at the north edge.

Not run on release 2.0's database: the hand-off views and their read-back (``make views``, ``make views-check``),
so the integration notes still describe release 1.4's views, and the reference check at 85 MHz.
