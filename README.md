# hrp_demod: HRP BPM-BPSK RAKE demodulator on IHP SG13G2

`hrp_demod` demodulates the data part of an HRP UWB frame. Samples arrive at chip rate on a 64-bit bus and are
held in a ring of eight two-port SRAMs. After the SFD event, twelve RAKE fingers are chosen from the channel
impulse response in a single-port SRAM, both candidate bursts of every symbol are combined over them in four
complex multiply-accumulate lanes, and a carrier loop and a timing loop track the signal. The 0.85 Mb/s PHR and
the 6.81 Mb/s payload are decoded (Viterbi, then RS(63,55)), and the payload bytes leave on a valid/ready stream.
Software sees an AHB-Lite register file. The block is one flat level with three asynchronous clocks (core_clk
120 MHz, smp_clk 124.8 MHz, hclk 50 MHz), closed at the IHP slow corner. A sky130 netlist of the same RTL is
synthesized as a reference that must give the same byte stream on the same testbench.

![routed layout of release 2.0, the final stage's picture of 008a8f8's route](runs/route_008a8f8.png)

**The design is not signed off.** The RTL at 997a062 mends the payload timing loop for a single path between
two samples (plan, Timing loop) and has no layout yet: its release run was not made, and a release run of the
previous step, dc52287, was stopped at the start of its detailed route. The figures below are those of release
2.0, the layout of the RTL before that mend (0a137ab), whose sign-off gave `SIGNOFF PASS` with `--release` in a
release run that crossed three commits (008a8f8, 09446f6, 571cac6; run record "Release 2.0: layout of the
repaired RTL"), while its own trace check missed three runs, so `make signoff` exited 1 there. Rows marked
997a062 or dc52287 come from the RTL runs of the mend.

The RTL since 8102f7b holds ECO 1's changes and five repairs: a frame that ends before its PHR is accepted, a
bad PHR among them, leaves the payload counters, TIMING_STEPS and NCO_FREQ as its PHR left them, from the status
renewal that carries the frame end on, while the fetch still reads ahead into the payload during the PHR decode;
the payload timing threshold defaults to 4; the window rotation uses an unsigned lane index; after a short
core reset the status and configuration handshakes wait for the AHB side; and the timing error takes c_diff at
half weight where the taps beside finger 0 look like one path off the sample grid. Synthesis maps the combiner
for area and the other units for delay; dc52287's netlist has 44,184 logic cells (the flow's count), within the
locked limit of 49,500. The ECO stage gives each register on a port path that the clock tree leaves more than
0.35 ns ahead of its clock's mean a string of clock buffers of its own, on the routed database's extraction. Two
aims outside sign-off are not met and stand in signoff/pending: the core_clk skew between registers that
exchange data (0.779 ns against about 0.3 ns) and equal byte streams from the sky130 reference at its own 85 MHz
(4 of 17 cases); the trace check misses three runs of one frame outside LANES = 4 at 120 MHz. All are explained
under Status.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 17 of 17 | sign-off bench (design, bench), 997a062 |
| payload cost (bench_payload_symbol_cycles) | at most 15.38 cycles | 12.02 | bench workload, same run |
| coverage of lines and branches | 90% | 99.57% of lines, 99.11% of branches | sign-off coverage in CI, 997a062 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control | sign-off mutants in CI, 997a062 |
| per-symbol trace against the model, 4 and 6 lanes | every symbol equal | 85 of 88 runs (smp_reset's frame 4 in three configurations, pending); every RS block's bytes within 290 of the interface's 297 cycles | trace check, 997a062 |
| synthesized cells, LANES = 4 | at most 49,500 (1.5 times the 33,000 planned) | 44,184 logic cells (flow count; 44,046 in release 2.0 by sign-off) | synthesis of dc52287's release run |
| sky130 reference: same byte stream | all cases equal | 16 of 17 at the bench's clocks (smp_reset's frame 4 is timed for four lanes, pending); 4 of 17 with the sky130 netlist at 85 MHz (pending); 44,055 IHP against 50,501 sky130 logic cells | reference check at the bench's clocks and cell counts, 8ee4ea5's synthesis, which release 2.0's equals; at 85 MHz, 651ddff |
| outline | 52% at 1.5:1, long side west | core 1,320.00 x 1,980.72 um, die 1,340.16 x 2,003.40 um (2.685 mm2); 68.0% after routing | sign-off, 571cac6 |
| detailed route violations | 0 | 0 (route and the three ECO passes) | release run of 008a8f8 and 09446f6 |
| setup, slow corner, func | no negative slack | +0.158 ns | sign-off, 571cac6 |
| hold, every mode and corner | no negative slack | +0.034 ns (func and shift, fast) | sign-off, 571cac6 |
| slew and capacitance | Liberty and SDC limits | met | sign-off electrical, 571cac6 |
| clock-pin slew at typ | 150 ps | 96.9 ps | sign-off clocks, 571cac6 |
| port skew | 0.5 ns core_clk and smp_clk, 0.6 ns hclk (func); 1.2 ns (shift) | core_clk 0.279 ns, hclk 0.123 ns, smp_clk 0.282 ns (func); 0.701 ns (shift) | sign-off clocks, 571cac6 |
| static IR drop per rail | 3% | 0.356% (4.27 mV) | sign-off ir, 571cac6 |
| LVS | clean | passed (11 of 11) | sign-off lvs, 571cac6 |
| DRC | clean | passed (590 rules; the extra rules left out as at a release, density not checked) | sign-off drc, 571cac6 |
| scan shift through the eight chains | all pass | 8 of 8 on the ECO database | scan-sim, 571cac6 |
| floorplan and scan targets on the routed database | all pass | 29,460 passed, 0 failed | check-floorplan, 571cac6 |
| clock trees: insertion delay and skew | reported; about 0.3 ns between registers that exchange data | core_clk 2.99 ns mean, 1.22 ns spread at the slow corner; between registers that exchange data 0.779 ns worst on core_clk (0.536 ns at the 99th percentile, not met, pending), 0.155 ns on hclk, 0.340 ns on smp_clk | clock-report, 571cac6 |
| power at the bench's workload | reported | 57.0 mW | sign-off power, 571cac6 |
| unknowns after reset (four-state) | none on a control output | pass | fourstate, 571cac6 |
| hand-off views read back | setup and hold equal to sign-off's | not built for release 2.0; 12 of 12 equal on release 1.4 | views-check, 13df902 |
| antenna rules with diodes counted where they join | no marker | 0 of 31 rules | antenna-strict, 571cac6 |

"571cac6" names the sign-off run and the own checks of release 2.0's release run (Releases). runs/README.rst lists
every run and its record.

## Releases

Each release is named by the commit of its release run, `make signoff SIGNOFF_ARGS=--release` in a clean checkout
of that commit, and by the commit that recorded the run; release 2.0's run went through three commits (Status).
Tags are not part of the delivered repository.

| release | release run at | recorded at | database | verdict | record |
|---|---|---|---|---|---|
| 1.0 | ac82fb4 | 681eaa3 | ECO database of 2101841's route (RTL bd5629f) | SIGNOFF FAIL, four items open | run record "Release 1.0" |
| 1.1 | 0ba820d | df3ae3a | ECO database of 5a57ddb's flow on 5c6b718's route | SIGNOFF PASS | run record "Release 1.1" |
| 1.2 | 924d0eb | c5dc005 | ECO database of af54819's flow on 9061d2a's route | SIGNOFF PASS | run record "Release 1.2" |
| 1.3 | a3a80de | d15dd34 | release 1.2's, rebuilt from an empty build folder | SIGNOFF PASS | run record "Release 1.3" |
| 1.4 | 13df902 | 5acb0db | release 1.3's, rebuilt from an empty build folder | SIGNOFF PASS | run record "Release 1.4" |
| 1.5 | a047abc | c8a2408 | release 1.4's with ECO 1 | SIGNOFF FAIL on both configurations, the lock alone; under the present lock the size check fails too; not released | run record "Release run of a047abc: release 1.4 and ECO 1" |
| 2.0 | 008a8f8 from an empty build folder, 09446f6 from the ECO stage, 571cac6 for the verdict | 603440d | ECO database of 7acf7f2's route (RTL 0a137ab, synthesis 8ee4ea5), with one port register's clock string | SIGNOFF PASS | run record "Release 2.0: layout of the repaired RTL" |

## Status

RTL freeze was declared at 16d86ab (plan, Floorplan): the outline is fixed at a core of 1,320.00 x
1,980.72 um and a die of 1,340.16 x 2,003.40 um. A later RTL change needs a reason from a report, a review or a
failing test, given with the change.

Closed: the specification, interface and design review (DR-1 to DR-27); the reference model and the generated
bench cases; the whole RTL with LANES = 4; the self-checking testbench; the per-symbol trace check at four and six
lanes and with the sky130 ring; constraints for the func and shift modes; the flow from synthesis to GDS with a
three-pass ECO stage on the routed database; the own checks; the sky130 reference and its views; the hand-off views
with their read-back and the integration notes (Integration notes) for release 1.4; `make signoff` from an empty
build folder; the
CIR span rules of the interface with their bench frames; the byte latency monitor; the antenna rules with a diode
counted only where it joins the gate, and each pin's own wiring in the abstract; ECO 1 (saturated finger weights,
zero references on a negative P(0)) and its release run, and its changes in the RTL; the four RTL repairs with a
test each that failed before and passes after (Verification: Frames with a bad PHR, including the status
renewal that carries the frame end, Frames ended before the PHR is accepted, Payload timing at 40 ppm, and the
own checks fetch-fourstate and cdc-reset); the payload timing loop at 40 ppm with a single path between two
samples, mended in the RTL by a half weight of c_diff for one path off the grid (Verification, Paths between
samples at 40 ppm), apart from the gap listed below; the synthesized netlist within the locked cell limit; release 2.0, the
layout of the repaired RTL, signed off with port skew within its limits (the ECO stage's clock strings for
registers on port paths) and the record renewed from its database.

Open, each with its figure and cause in signoff/pending or below:

* The RTL at 997a062, with the timing loop's half weight, has no layout. Its release run (layout, sign-off with
  `--release`, the own checks and the hand-off views of that database) was not made; dc52287's release run was
  stopped at its detailed route when 997a062 changed the RTL (run record "Payload timing loop at 40 ppm", Release
  run of dc52287). Release 2.0 remains the last signed-off layout, of the RTL before the mend.
* Release 2.0's database comes from one release run that changed commit twice: it began at 008a8f8 in a clean
  clone with an empty build folder, stopped in the ECO stage's detailed route on congested guides after a hold
  repair of 150 endpoints (DRT-0352), went on at 09446f6, where make redid the ECO stage alone, and was judged at
  571cac6, which changes only runs/signoff.csv, since sign-off does not write the record in a release run. No
  release run of a single commit has gone from an empty build folder to the verdict since a047abc's (run
  record "Release 2.0: layout of the repaired RTL", Release run of 008a8f8).
* The hand-off views (GDS, LEF, Liberty, SPEF and SDC per corner) and their read-back were not rebuilt for release
  2.0, so the integration notes and their pin table still describe release 1.4's views.
* Release 1.4 and release 1.5 fail the size check under the present lock (49,711 and 49,927 logic cells against
  49,500); release 2.0's netlist has 44,046.
* The trace check matches 85 of its 88 runs at 997a062 (84 of 87 in release 2.0's release run; signoff/pending).
  smp_reset's frame 4, which checks a good PHR ended by a sample-domain reset before its acceptance, is timed for
  LANES = 4 at 120 MHz: at LANES = 6 (ihp6 and sky130) the PHR is accepted before the abort, and at 93.5 MHz
  (ihp4_slow) the abort falls at other cycles, and the model predicts the frame only in its window (Verification,
  Frames ended before the PHR is accepted). For the same reason the reference check at the bench's clocks gives 16
  of 17 equal streams at 0a137ab: the six-lane sky130 netlist accepts that frame's PHR before the reset's abort. A
  window that holds at both lane counts is about 6 core cycles wide by the traces, so the frame needs the model to
  place the abort by lane count before it can serve both.
* Skew between registers that exchange data on core_clk: up to 0.779 ns on release 2.0 (0.536 ns at the 99th
  percentile; clock report, 571cac6) and 0.995 ns on release 1.3, against the aim of about 0.3 ns, as the clock
  report measures it from 7d310b8 (arrival against arrival, clock-gate enables apart; the old 2.54 ns was a
  gate enable with the derates in). hclk meets it (0.155 ns on release 2.0, from 0.756 ns on release 1.1), and
  smp_clk reads 0.340 ns on release 2.0 (0.163 ns on release 1.3).
  Three core_clk trees have missed it (run record "Clock-tree balancing, e9969e5 and 75a842b"). Balancing every
  leaf brought it to 0.410 ns at the tree stage but lost 0.55 ns of setup at global route, and bounding each leaf
  by its launch slack left it where it was: the crossbar select paths and the widest control fan-outs close only
  with the early launch that the tree builder gives them, and the clock estimate before global routing misses the
  routed clock wires by up to 0.65 ns. On release 1.3's database a tree within 0.3 ns would leave 64 to 289 register
  endpoints below zero, in four path classes: the crossbar select, the lane multiplier, frame_abort's fan-out and
  the window address (same run record, What a balanced tree would cost). Closing it needs those paths shortened
  in the RTL after the freeze, and a new route. The item stands in signoff/pending with release 2.0's figure.
* The timing loop's dead zone follows the channel (design review, DR-13), so some two-path channels keep the
  window a sample late. DR-15 and DR-16 are smaller weaknesses of the same loop.
* The payload threshold's default of 4 (DR-25) makes the window step more often on multipath channels at 0 ppm
  than 19 did. In the model, the workload channel at 5 ppm and noise sigma 4 took 4.5 steps a frame against 0.75,
  a line of sight 0.25 sample off the grid at 20 ppm 3.6 against 1.0, a two-path channel (second path one sample
  late at 0.95, opposite phase) 0.44 steps a frame against none, with RS corrections, and a moderate multipath
  channel at 0 ppm and sigma 9 lost 2 of 32 frames against 1. Every bench case still decodes, the bench's
  workload frame 0 with 2 RS corrections. The bench checks one path with the triangular and root-raised-cosine
  pulses only (run record "Payload timing loop at 40 ppm"). A leak of the accumulator towards zero, measured in the model only, restored the 0 ppm figures but
  adds logic and was not adopted.
* The timing loop's half weight for one path off the grid (plan, Timing loop) keeps a clean single path at 40 ppm
  ahead of the fade at the plan's positions, but with little room: the reference pulse's margin is 0.008 sample
  with the path 0.1 past a tap and 0.011 at 0.2, and the Gaussian pulse's 0.011 on a tap. With the path 0.12 to
  0.17 past a tap the PHR does not step and the payload's first step can come up to 0.02 sample after the fade
  (1 RS correction in 160 model frames at sigma 0.3), and at a low level (amplitude 6) the far side loses margin
  (3 corrections at -40 ppm where full weight had none; design review, DR-27). At noise sigma 4 the
  reference pulse still needs 15 RS corrections in 8 of 80 such frames, 6 of them with symbols past the fade
  (99 in 27 with full weight). The narrower PHR zone makes the PHR step where no step is due: on the dense
  multipath channel at 0 ppm and sigma 9 the model loses 10 of 256 24-byte frames against 8, and a CIR taken 0.45
  to 0.62 sample off the signal's timing at 0 ppm steps back and forth (2 to 3 steps a frame against 0 or 1),
  though every such frame decoded (run record "Payload timing loop at 40 ppm", Half weight for one path off the
  grid). The bound that tells one path from a strong neighbour is fixed, so a channel whose neighbouring path
  gives a ratio of c_diff to c_on near a single off-grid path's is treated as one.
* After a core reset the core loads its configuration copy about 270 ns after the reset ends, about 100 ns later
  than before the handshake repair, and a frame that starts sooner runs on the default configuration. After an
  hclk reset alone both handshakes are safe by timing alone (about 19 ns of margin at 50 and 120 MHz, with hresetn
  released in step with hclk); resets of both domains at once were only partly analysed. The reset check reads
  reg_cdc's internal signal names and applies its 7.5 ns input delay to every kit flop.
* Payload symbols read ahead while the PHR is decoded are held apart from PAY_SYMBOLS, COMB_CYCLES and
  TIMING_STEPS until the PHR is accepted (plan, Frame control). No bench run has a timing step among them, so the
  held step counts are not shown to matter by a failing run. The bench frame that ends a good PHR before its
  acceptance rests on a schedule estimate of the abort's cycle, checked by its failure on two altered copies of
  the RTL, not derived from the RTL. The errors case's sweep that puts a bad PHR's end in each cycle of the
  status renewal rests on the renewal's period at 100 MHz (160 ns), which the interface does not state; a change
  of reg_cdc could leave the sweep valid but short of the cycle after the end. The four frames whose end falls in
  the cycle of payload symbol 0's decision run at 166.4 MHz, in simulation only, and hold NCO_FREQ to PHR symbol
  20's value, which is stricter than the interface's free order there; at LANES = 6 they do not reach that cycle
  (Verification).
* At its own 85 MHz core clock the sky130 reference decodes frames of up to about 30 bytes: the shared fetch reads
  12 ring rows a payload symbol, 141.2 ns against 128.2 ns (DR-7), so longer frames end in a ring overflow after
  290 to 293 payload symbols, and 13 of the 17 cases differ from the IHP stream (reference check at 85 MHz,
  651ddff; signoff/pending). The sky130 ring
  itself keeps up down to 74.9 MHz (plan, The sky130 reference). The 12 reads follow from the requirements' one
  48-sample window per candidate burst; a fetch of five reads a payload window gave 15 of 17 equal streams at
  85 MHz but departs from that requirement and was not adopted (run record "Payload fetch of five reads, tried
  for the reference at 85 MHz"). At 85 MHz the overflow case also stops at frame 1's SFD event on smp_overflow,
  which has stayed high since frame 0's 40 MHz stretch: the release count ends that stretch 1,375 rows behind
  the writes and gains 22.6 M rows/s at 85 MHz, so it needs 49.6 us to catch up, while the case gives it 27.25 us.
  The case's timing holds only above 103.5 MHz, and the IHP RTL stops on the same line at 85 MHz, so the cause is
  the case, not the sky130 ring (run record "Reference check at b70f007", The overflow case at 85 MHz).
* The payload cost counter (COMB_CYCLES) leaves out each cycle in which the fetch waits for samples, even while
  the lanes are working, so it measures the fetch. It matches the lanes' 12 cycles a symbol only because the fetch
  also takes 12 (design review, DR-24).
* Mutants: at 2d2e91c, 28 of 30 are caught and 20 of 20 in the control logic. The two survivors are argued from
  the RTL (3, a weight register without a reset, and 10, a synchronizer stage on the falling edge). Mutant 26 of
  the new dead-zone sum survived at 84506e3 and is caught by timing_steps' frame 3, whose seed was chosen by its
  own acceptance; another seed that passes that acceptance would not catch it (Verification, Mutants).
* The byte latency bound (297 cycles) is checked on every RS block by a monitor that reads the design's decision
  strobe and byte FIFO, so it runs in the trace check and not in sign-off's bench runs, which may not reach inside
  the design, nor on the netlists (Verification, Byte latency).
* CIR writes that meet the finger selector are specified as the RTL handles them (Interface, Finger selection
  and Span peak), and the model and the cir_span run follow them. Two weaknesses of release 1.4's RTL, a weight
  that wraps in 8 bits and a negative P(0) whose low bits pass as valid references, are mended since 8102f7b
  (ECO 1's changes). Two stand. A tap written strongly and then lowered stays the span peak. An SFD event with no CIR write since the last selection reuses the old span, or span 0 after a
  core reset, with no status flag.
* No run shows whether c_diff, c_on_pay and c_diff_pay are cleared with c_on on a negative P(0): with c_on at
  zero no reference is valid, so the three are not seen at the ports (Verification, Weight saturation and zero
  references). ECO 1's stage (at a047abc) selects the changed registers by random simulation of both syntheses'
  cones, not by proof; sign-off's equivalence check proves the result. Its new cells are placed at the mean of
  their pins and legalized, not by a timing-driven placer, and its repair step sizes cells but inserts no buffer.
  Its bound on rerouted nets was raised from 1,084 to 1,414 after a run rerouted 1,181 (run record "ECO 1 on
  release 1.4's routed database").
* The edge at which a sample-domain reset ends a selection is checked on both sides from the ports by
  cir_span's frames 19 to 22 (from 8bd9e66): a CIR write at the third rising core_clk edge after smp_rst_n falls
  counts towards no span, also when no later write replaces it, and one at the fifth counts towards the next.
  The bench counts these edges itself, so the frames hold at any core_clk period and in either synchronizer
  phase. The fourth edge, where the interface lets a write count or not, is not checked. In simulation the
  synchronizer's first stage always takes the first edge after the fall, so only a selection that ends at the
  fourth edge is ever run. The fifth-edge case is argued, not shown (Verification, Reset edge).
* The ECO stage's first shift pass (at ffd8853) ended with `Error: eco.tcl, 165 invalid command name ','` after
  its script's last line, and make deleted its database. OpenROAD reads a script in pieces while it runs it: a
  script edited during its run goes on from the old byte offset in the new text, which gives this error. It was
  reproduced on a three-line script, and an ECO 1 copy step whose script was edited during its route ended with
  `invalid command name "sult}_drc.rpt]"` and a damaged database, so it was run again untouched. Whether
  eco.tcl was edited during the ffd8853 pass is not recorded, so that cause is likely but not shown.
* Icarus cannot compile the whole RTL (Verification lists the constructs), so the four-state simulation of the
  block runs the synthesized netlist, and the RTL's own four-state check covers the window fetch alone.

`make ci` passed at 997a062 on a clean clone with an empty HOME and an empty build folder (7 passed, 0 failed,
about 8 minutes: bench 17 of 17, coverage and mutants passed). The commits after it change documents only. The
figures in this README come from the runs named beside them, and the present RTL is 997a062's.

## Use

The test command is `make ci`. It runs the model's tests, `signoff run signoff/hrp_demod.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check,
`signoff run --early` on the placed database, the window fetch's four-state check and the register crossings'
reset check. It ends with a line `N passed, N failed`.

| target | what it makes |
|---|---|
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching (build/flow/3_place.odb) |
| `make route`, `make gds`, `make eco` | clock tree, shift-mode hold, global and detailed routing, final database, GDS, ECO on the routed database (two func passes, then a shift-mode hold pass) |
| `make views` | GDS, LEF, netlist, and Liberty, SPEF and stand-alone SDC per corner in build/views |
| `make views-signoff`, `make views-check` | sign-off's slack on the views' database, then every view read back against it |
| `make views-doc` | the pin table of the integration notes, from the LEF |
| `make signoff` | the whole flow from a clean checkout, then `signoff run` in full and the project's own checks |
| `make scan-sim`, `make fourstate`, `make fetch-fourstate`, `make cdc-reset`, `make clock-report`, `make check-floorplan-final`, `make trace-check`, `make antenna-strict` | the project's own checks (`make antenna-strict-bad` shows the last one failing on a made-up layout) |
| `make reference` | the sky130 reference netlist and its 85 MHz SDC in build/views/reference, and both instance counts |
| `make reference-check`, `make reference-check-85` | every bench and schedule case on the sky130 and IHP netlists, byte streams compared, at the bench's clocks and with the sky130 netlist at its own 85 MHz |
| `python3 tests/gen_cases.py` | the bench cases in tests/cases, from the reference model |

ECO 1, the functional ECO on release 1.4's routed database that made release 1.5, keeps its patches (eco/), its
make stage (flow/eco1.mk, flow/eco1.tcl, flow/eco_src.mk, scripts/eco_cones.py, scripts/eco_except.py) and its
sign-off configuration (signoff/hrp_demod_eco1.toml) in the tree. The RTL holds its changes since 8102f7b, so
they are outside make and CI now; they run at a047abc, where `make signoff` builds and judges both databases
(run record "ECO 1 on release 1.4's routed database").

The project needs yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest (tests/requirements.txt), the IHP SG13G2 and sky130 kits in `$PDK_ROOT`, and the machine's sign-off command
`signoff`, whose verdict SIGNOFF PASS is the only sign-off. build/ holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/, rtl/ihp/, rtl/sky130/ | shared RTL; kit wrappers and the lane count for each kit |
| tb/ | top-level testbench and the benches of the own checks |
| model/, tests/ | reference model, case generator, model tests, bench cases |
| constraints/ | SDC by mode; constraints/sky130 for the reference |
| flow/ | flow scripts by stage, settings in flow/config.tcl and flow/config_route.tcl |
| eco/ | ECO 1's patches and design descriptions, which run at a047abc |
| scripts/ | own checks and the flow's utilities (GDS stream, NCO table) |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | runs table, run records, layout pictures |
