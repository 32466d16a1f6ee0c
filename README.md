# hrp_demod: HRP BPM-BPSK RAKE demodulator on IHP SG13G2

`hrp_demod` demodulates the data part of an HRP UWB frame. Samples arrive at chip rate on a 64-bit bus and are
held in a ring of eight two-port SRAMs. After the SFD event, twelve RAKE fingers are chosen from the channel
impulse response in a single-port SRAM, both candidate bursts of every symbol are combined over them in four
complex multiply-accumulate lanes, and a carrier loop and a timing loop track the signal. The 0.85 Mb/s PHR and
the 6.81 Mb/s payload are decoded (Viterbi, then RS(63,55)), and the payload bytes leave on a valid/ready stream.
Software sees an AHB-Lite register file. The block is one flat level with three asynchronous clocks (core_clk
120 MHz, smp_clk 124.8 MHz, hclk 50 MHz), closed at the IHP slow corner. A sky130 netlist of the same RTL is
synthesized as a reference that must give the same byte stream on the same testbench.

![routed layout of the crossbar change, bd5629f](runs/route_bd5629f.png)

**The block is not signed off.** The last whole sign-off run judged the ECO database of the crossbar change's
route (RTL of bd5629f, flow of d611806, runs/signoff_flow2.rst; figures recorded in runs/signoff.csv). It ends
with setup, clocks and electrical open, each standing in signoff/pending with its figure, and 26 checks passed,
among them drc, lvs, ir, crossings, equiv, gatesim, mutants and the bench. The flow has changed since that route
(estimate scaled per corner, long wires buffered, Kogge-Stone adders); its first route meets setup by the flow's
own extraction and misses hold (runs/route_882bbb8.rst), and has not been judged by sign-off. The figures below name the run and commit that made them.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 | sign-off bench, bd5629f RTL with the bench of 70a770a |
| payload cost (bench_payload_symbol_cycles) | at most 15.38 cycles | 12.02 | bench workload, same run |
| coverage of lines and branches | 90% | 99.69% of lines, 98.39% of branches | sign-off coverage, same run |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | sign-off mutants, same run |
| per-symbol trace against the model, 4 and 6 lanes | every symbol equal | 17 cases, 6 configurations, pass | trace check, 54f8af6 |
| synthesized cells, LANES = 4 | about 33,000 (estimate) | 48,273 logic cells (49,720 with the adders of 882bbb8) | synthesis, bd5629f |
| sky130 reference: same byte stream | all cases equal | 17 of 17 at the bench's clocks; 4 of 17 with the sky130 netlist at 85 MHz (pending); 48,273 IHP against 50,012 sky130 logic cells | reference check, 54f8af6 |
| outline | 52% at 1.5:1, long side west | core 1,320.00 x 1,980.72 um, die 1,340.16 x 2,003.40 um (2.685 mm2); 63.9% after routing | sign-off, flow2 ECO |
| detailed route violations | 0 | 0 (route and ECO) | flow2 |
| setup, core_clk, slow corner | no negative slack | -1.351 ns, 32 endpoints (pending) | sign-off, flow2 ECO |
| hold, every mode and corner | no negative slack | met, worst +0.014 ns (shift, fast) | sign-off, flow2 ECO |
| slew and capacitance | Liberty and SDC limits | 8 slew, 6 capacitance misses at the slow corner (pending) | sign-off, flow2 ECO |
| clock-pin slew at typ | 150 ps | 215.7 ps on 30 pins (pending) | sign-off, flow2 ECO |
| port skew | 0.5 ns core_clk, 0.6 ns hclk | 0.803 ns and 0.607 ns (pending) | sign-off, flow2 ECO |
| static IR drop per rail | 3% | 0.196% (2.35 mV) | sign-off ir, flow2 ECO |
| LVS | clean | passed (11 of 11) | sign-off lvs, flow2 ECO |
| DRC | clean | passed (main rules; the extra rules left out as at a release, density not checked) | sign-off drc, flow2 ECO |
| scan shift through the eight chains | all pass | 8 of 8 on the routed netlist | scan-sim, flow2 ECO |
| floorplan and scan targets on the routed database | all pass | 29,199 passed, 0 failed | check-floorplan, flow2 ECO |
| clock trees: insertion delay and skew | reported; about 0.3 ns between registers that exchange data | core_clk 2.38 ns mean, 1.62 ns spread; 1.95 ns worst between registers that exchange data (not met) | clock-report, flow2 final |
| power at the bench's workload | reported | 49.4 mW | sign-off power, flow2 ECO |
| unknowns after reset (four-state) | none on a control output | pass | fourstate, 54f8af6 |
| hand-off views read back | setup and hold equal to sign-off's | 12 of 12 equal | views-check, 16d86ab's final database |

flow2, flow3 and flow4 name build folders of the runs listed in runs/README.rst, which gives the commits of each.

## Status

RTL freeze was declared at 16d86ab (doc/plan.rst, Floorplan): the outline is fixed at a core of 1,320.00 x
1,980.72 um and a die of 1,340.16 x 2,003.40 um. A later RTL change needs a reason from a report, a review or a
failing test, given with the change.

Done: the specification, interface and design review (DR-1 to DR-23, with a second review of the plan entered as
DR-17 to DR-23); the reference model and the generated bench cases; the whole RTL with LANES = 4; the
self-checking testbench with twelve runs; the per-symbol trace check at four and six lanes and with the sky130
ring; constraints for the func and shift modes, with capture timed in shift mode; the flow from synthesis to GDS
and ECO, with eight balanced scan chains, clock trees within the fanout limit of 8, a shift-mode hold stage,
routing on Metal1 to Metal5 with antenna repair, and make targets for the hand-off views; the own checks (scan shift simulation,
four-state simulation, clock report, floorplan check, trace check); the sky130 reference (LANES = 6) and the
reference check; `make signoff`. After the freeze the crossbar's selects were decoded ahead of their registers
(bd5629f), for the sign-off report of 16d86ab's route; the hand-off views with their read-back and the
integration notes (doc/integration.rst) are in place.

Open, each with its reason in signoff/pending or below:

* Timing closure. Sign-off reads -1.351 ns of setup on the ECO database of flow2, on the window address path and
  the crossbar's row-to-lane wires, where weak gates drive several hundred um (runs/signoff_flow2.rst). The flow
  now buffers wires over 300 um, keeps slew and capacitance margins before routing and scales its estimate per
  corner from a comparison with extraction (runs/estimate_16d86ab.rst, which now predicts 92 of the worst 100
  setup paths within 10%). Its first route (flow4, runs/route_882bbb8.rst) meets setup at the slow corner by the
  flow's extraction (+0.097 ns) but misses hold by 0.163 ns at the fast corner, where the estimate still reads
  hold 0.12 ns too well; its global route read -0.712 ns, below the stage's bar of -0.42 ns, and was carried on by
  hand. Its ECO and a sign-off run on it had not finished at this commit, so no route of the current flow has been
  judged by sign-off.
* Port skew and clock trees. The tree settings of d611806 (buffers every 200 um) cut the insertion delay from
  3.02 to 2.38 ns and the clock buffers by 418, but left the port registers up to 0.80 ns from the mean arrival
  (limit 0.5 ns), and the skew between registers that exchange data is still up to 1.95 ns, against the aim of
  0.3 ns: the tree builder balances each clock gate's subtree against the ungated registers with delay buffers,
  and that balance is off by up to 1.6 ns (runs/route_bd5629f.rst); on flow4's route the spread reached 2.13 ns. 30 clock pins from u_fetch.rd_buf see
  215.7 ps at typ against 150 ps. The sample tree's 263 ps of 16d86ab is gone.
* Slew and capacitance: 8 and 6 pins on the crossbar's row-to-lane wires of flow2.
* `make signoff` has not run end to end from a clean checkout, and the hand-off views have been read back only
  on 16d86ab's final database (runs/views_c26fc2d.rst).
* The timing loop's dead zone follows the channel (design review, DR-13), so some two-path channels keep the
  window a sample late. DR-15 and DR-16 are smaller weaknesses of the same loop.
* At its own 85 MHz core clock the sky130 reference decodes frames of up to about 30 bytes. The shared fetch
  reads 12 ring rows a payload symbol, 141.2 ns against 128.2 ns (DR-7), so longer frames end in a ring overflow
  after about 290 payload symbols, and 13 of the 17 cases differ from the IHP stream (signoff/pending). The sky130
  ring itself keeps up down to 74.9 MHz (plan, The sky130 reference).
* Mutants: three survivors that no port-level test can see are listed with their reasons and the runs that met
  them in doc/verification.rst (Mutants).
* The model and the RTL differ where the bench never goes: the model takes the span's peak over the final CIR
  contents and the RTL over the writes (they differ when a tap is written twice or out of address order), and a
  write that raises a finger's tap after its span read leaves the RTL with the low 8 bits of the weight. The
  interface does not yet say which writes count towards the next span after a sample-domain reset aborts a
  selection, nor the span of an SFD event with no CIR writes since the last selection (the RTL keeps the old
  peak). The byte latency bound (297 cycles) is checked at the ports only loosely, above 1,430 cycles.
* The locked limits plan 66,000 cells, twice the requirements' estimate of about 33,000 (signoff/pending).
* Icarus cannot compile the RTL (doc/verification.rst lists the constructs), so the four-state simulation runs
  the synthesized netlist.

`make ci` passed at 954da19 on a clean clone with an empty HOME (5 passed, 0 failed, 13 minutes).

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
