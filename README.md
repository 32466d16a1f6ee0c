# hrp_demod: HRP BPM-BPSK RAKE demodulator on IHP SG13G2

`hrp_demod` demodulates the data part of an HRP UWB frame. Samples arrive at chip rate on a 64-bit bus and are
held in a ring of eight two-port SRAMs. After the SFD event, twelve RAKE fingers are chosen from the channel
impulse response in a single-port SRAM, both candidate bursts of every symbol are combined over them in four
complex multiply-accumulate lanes, and a carrier loop and a timing loop track the signal. The 0.85 Mb/s PHR and
the 6.81 Mb/s payload are decoded (Viterbi, then RS(63,55)), and the payload bytes leave on a valid/ready stream.
Software sees an AHB-Lite register file. The block is one flat level with three asynchronous clocks (core_clk
120 MHz, smp_clk 124.8 MHz, hclk 50 MHz), closed at the IHP slow corner. A sky130 netlist of the same RTL is
synthesized as a reference that must give the same byte stream on the same testbench.

![routed layout of the release database, 2101841](runs/route_2101841.png)

**The block is not signed off.** Release 1.0 (tag v1.0) is the ECO database of 2101841's route with the ECO
stage of 73e684b (RTL of bd5629f). Its release run, `make signoff SIGNOFF_ARGS=--release` in a clean checkout of
ac82fb4, ends `SIGNOFF FAIL hrp_demod (not signed off): 28 passed; failed: slack, clocks`: hold in shift mode and
setup on the sample inputs, clock-pin slew and shift-mode port skew miss, each standing in signoff/pending with
its figure and cause, and --release fails any open item. The other 28 checks pass, among them lock, drc, lvs,
ir, routing, electrical, equiv, gatesim, crossings, mutants, the bench and record. The figures below are that
run's (run record "Release 1.0"); they equal those of the sign-off run that wrote runs/signoff.csv (run record
"Route of the release candidate, 2101841 and 73e684b").

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 17 of 17 | sign-off bench, ac82fb4 |
| payload cost (bench_payload_symbol_cycles) | at most 15.38 cycles | 12.02 | bench workload, same run |
| coverage of lines and branches | 90% | 99.69% of lines, 98.39% of branches | sign-off coverage, same run |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | sign-off mutants, same run |
| per-symbol trace against the model, 4 and 6 lanes | every symbol equal | 17 cases, 6 configurations, pass | trace check, ac82fb4 |
| synthesized cells, LANES = 4 | about 33,000 (estimate) | 49,720 logic cells (pending, see below) | synthesis, 2101841 |
| sky130 reference: same byte stream | all cases equal | 17 of 17 at the bench's clocks; 4 of 17 with the sky130 netlist at 85 MHz (pending); 49,720 IHP against 50,012 sky130 logic cells | reference check, 2101841 |
| outline | 52% at 1.5:1, long side west | core 1,320.00 x 1,980.72 um, die 1,340.16 x 2,003.40 um (2.685 mm2); 68.8% after routing | sign-off, ac82fb4 |
| detailed route violations | 0 | 0 (route and ECO) | 2101841, 73e684b |
| setup, slow corner, func | no negative slack | -0.019 ns on 5 sample-input paths (pending); core_clk's own paths +0.325 ns by the flow's extraction | sign-off, ac82fb4 |
| hold, every mode and corner | no negative slack | func met (+0.086 ns fast); shift -0.193 ns slow, -0.069 ns fast on 19 sample-input paths (pending) | sign-off, ac82fb4 |
| slew and capacitance | Liberty and SDC limits | met | sign-off electrical, ac82fb4 |
| clock-pin slew at typ | 150 ps | 393.0 ps on 27 pins (pending) | sign-off clocks, ac82fb4 |
| port skew | 0.5 ns core_clk, 0.6 ns hclk (func); 1.2 ns (shift) | func met (core_clk 0.361 ns); shift 1.351 ns (pending) | sign-off clocks, ac82fb4 |
| static IR drop per rail | 3% | 0.185% (2.22 mV) | sign-off ir, ac82fb4 |
| LVS | clean | passed (11 of 11) | sign-off lvs, ac82fb4 |
| DRC | clean | passed (590 rules; the extra rules left out as at a release, density not checked) | sign-off drc, ac82fb4 |
| scan shift through the eight chains | all pass | 8 of 8 on the ECO database | scan-sim, ac82fb4 |
| floorplan and scan targets on the routed database | all pass | 29,199 passed, 0 failed | check-floorplan, ac82fb4 |
| clock trees: insertion delay and skew | reported; about 0.3 ns between registers that exchange data | core_clk 3.32 ns mean, 1.03 ns spread at the slow corner; 2.16 ns worst between registers that exchange data (not met) | clock-report, ac82fb4 |
| power at the bench's workload | reported | 55.4 mW | sign-off power, ac82fb4 |
| unknowns after reset (four-state) | none on a control output | pass | fourstate, ac82fb4 |
| hand-off views read back | setup and hold equal to sign-off's | 12 of 12 equal | views-check, release database |

"2101841" names the clean-clone run of that commit through the flow and the project's own checks; "ac82fb4" names
the release run on the same database with the ECO of 73e684b (ac82fb4 changes no input of a flow stage against
73e684b).
runs/README.rst lists every run and its record. The commit after v1.0 changes only comments of flow/cts.tcl,
flow/rc.tcl and flow/config_route.tcl (file-name citations and two hold-buffer counts); the figures are those of
v1.0's release run.

## Status

RTL freeze was declared at 16d86ab (plan, Floorplan): the outline is fixed at a core of 1,320.00 x
1,980.72 um and a die of 1,340.16 x 2,003.40 um. A later RTL change needs a reason from a report, a review or a
failing test, given with the change.

Closed: the specification, interface and design review (DR-1 to DR-23); the reference model and the generated
bench cases; the whole RTL with LANES = 4; the self-checking testbench; the per-symbol trace check at four and six
lanes and with the sky130 ring; constraints for the func and shift modes; the flow from synthesis to GDS with an
ECO stage on the routed database; the own checks; the sky130 reference and its views; the hand-off views with
their read-back and the integration notes (Integration notes); `make signoff`. On the release database slew,
capacitance and func-mode port skew are met, and setup of core_clk's own paths is met with 0.3 ns in hand by the
flow's extraction.

Open, each with its figure and cause in signoff/pending or below:

* Hold in shift mode and setup in func mode on the sample inputs. In shift mode core_clk reaches the ring's beat
  registers through the sample clock mux and the whole sample tree, up to 1.35 ns after the mean of the port
  registers that the input delays count from; the same paths have about 0.03 ns of func-mode setup room, so a
  data-path repair moves the miss from one mode to the other. The fix is in the clock trees (the beat registers'
  branch in shift mode), which needs a new route.
* Clock-pin slew: one leaf net of core_clk runs 1,880 um to a register that the placement keeps 600 um from its
  cluster (u_reg_cdc.core_alive[0]); 27 pins see up to 393 ps at typ.
* Skew between registers that exchange data: up to 2.16 ns on core_clk against the aim of about 0.3 ns; the tree
  builder balances each clock gate's subtree against the ungated registers with delay buffers.
* The timing loop's dead zone follows the channel (design review, DR-13), so some two-path channels keep the
  window a sample late. DR-15 and DR-16 are smaller weaknesses of the same loop.
* At its own 85 MHz core clock the sky130 reference decodes frames of up to about 30 bytes: the shared fetch reads
  12 ring rows a payload symbol, 141.2 ns against 128.2 ns (DR-7), so longer frames end in a ring overflow after
  about 290 payload symbols, and 13 of the 17 cases differ from the IHP stream (signoff/pending). The sky130 ring
  itself keeps up down to 74.9 MHz (plan, The sky130 reference).
* Mutants: three survivors that no port-level test can see are listed with their reasons and the runs that met
  them (Verification, Mutants).
* The model and the RTL differ where the bench never goes: the model takes the span's peak over the final CIR
  contents and the RTL over the writes (they differ when a tap is written twice or out of address order), and a
  write that raises a finger's tap after its span read leaves the RTL with the low 8 bits of the weight. The
  interface does not yet say which writes count towards the next span after a sample-domain reset aborts a
  selection, nor the span of an SFD event with no CIR writes since the last selection (the RTL keeps the old
  peak). The byte latency bound (297 cycles) is checked at the ports only loosely, above 1,430 cycles.
* The locked limits plan 66,000 cells, twice the requirements' estimate of about 33,000 (signoff/pending).
* Icarus cannot compile the RTL (Verification lists the constructs), so the four-state simulation runs the
  synthesized netlist.

`make ci` passed at ac82fb4, the release run's commit, on a clean clone with an empty HOME (5 passed, 0 failed, 451 s).

## Use

The test command is `make ci`. It runs the model's tests, `signoff run signoff/hrp_demod.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check, and
`signoff run --early` on the placed database. It ends with a line `N passed, N failed`.

| target | what it makes |
|---|---|
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching (build/flow/3_place.odb) |
| `make route`, `make gds`, `make eco` | clock tree, shift-mode hold, global and detailed routing, final database, GDS, ECO on the routed database |
| `make views` | GDS, LEF, netlist, and Liberty, SPEF and stand-alone SDC per corner in build/views |
| `make views-signoff`, `make views-check` | sign-off's slack on the views' database, then every view read back against it |
| `make views-doc` | the pin table of the integration notes, from the LEF |
| `make signoff` | the whole flow from a clean checkout, `signoff run` in full, then the project's own checks |
| `make scan-sim`, `make fourstate`, `make clock-report`, `make check-floorplan-final`, `make trace-check` | the project's own checks |
| `make reference` | the sky130 reference netlist and its 85 MHz SDC in build/views/reference, and both instance counts |
| `make reference-check`, `make reference-check-85` | every bench and schedule case on the sky130 and IHP netlists, byte streams compared, at the bench's clocks and with the sky130 netlist at its own 85 MHz |
| `python3 tests/gen_cases.py` | the bench cases in tests/cases, from the reference model |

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
| scripts/ | own checks and the flow's utilities (GDS stream, NCO table) |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | runs table, run records, layout pictures |
