# hrp_demod: HRP BPM-BPSK RAKE demodulator on IHP SG13G2

`hrp_demod` demodulates the data part of an HRP UWB frame. Samples arrive at chip rate on a 64-bit bus and are
held in a ring of eight two-port SRAMs. After the SFD event, twelve RAKE fingers are chosen from the channel
impulse response in a single-port SRAM, both candidate bursts of every symbol are combined over them in four
complex multiply-accumulate lanes, and a carrier loop and a timing loop track the signal. The 0.85 Mb/s PHR and
the 6.81 Mb/s payload are decoded (Viterbi, then RS(63,55)), and the payload bytes leave on a valid/ready stream.
Software sees an AHB-Lite register file. The block is one flat level with three asynchronous clocks (core_clk
120 MHz, smp_clk 124.8 MHz, hclk 50 MHz), closed at the IHP slow corner. A sky130 netlist of the same RTL is
synthesized as a reference that must give the same byte stream on the same testbench.

![placed layout at af09230](runs/place_af09230.png)

**The block is not signed off.** It has not been routed to a clean database, and no whole sign-off run has been
made. The figures below name the run and commit that made them.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 11 of 11 | signoff bench, b70f007 |
| payload cost (bench_payload_symbol_cycles) | at most 15.38 cycles | 12.02 | bench workload, b70f007 |
| coverage of lines and branches | 90% | passed (3 of 3 items) | signoff coverage, b70f007 |
| mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 18 of 20 control (pending) | signoff mutants, b70f007 |
| synthesized cells, LANES = 4 | about 33,000 (estimate) | 47,642 logic cells | synthesis, af09230 |
| sky130 reference: same byte stream | all cases equal | 11 of 11 equal; 48,117 IHP against 62,956 sky130 cells | reference check, b70f007 |
| placed setup, core_clk, slow corner | at least -0.42 ns | -0.248 ns | placement, af09230 |
| placed setup, smp_clk, slow corner | at least -0.40 ns | +1.620 ns | placement, af09230 |
| setup at global route, core_clk, slow corner | (judged before detailed routing) | -0.333 ns, overflow 0 | global route, 73ce4f7 |
| detailed route violations | 0 | 10,366 after the second pass (stopped) | detailed route, 73ce4f7 |
| routed setup and hold, every mode and corner | no negative slack | not measured | |
| static IR drop per rail | 3% | not measured | |
| DRC and LVS | clean | not run | |

## Status

Done: the specification (doc/plan.rst, doc/interface.rst) and the design review table (doc/design_review.rst);
the Python reference model and the generated bench cases; the whole RTL with LANES = 4; the self-checking
testbench with eleven runs, one for each design review finding that a bench run covers; constraints for the func
and shift modes; synthesis, scan insertion in eight chains, floorplan, power grid and placement, with placed timing
within 5% of the period on every clock; the CI entry; the scan shift simulation, the four-state simulation, the
clock report and the floorplan check; the sky130 reference netlist (LANES = 6) and the reference check, which
found equal byte streams on every bench case.

Open, each with its reason in signoff/pending or below:

* Routing. Global route reaches overflow 0 with setup 0.333 ns short (the one-cycle window address), and the
  detailed router was converging (26,445 violations after its first pass, 10,366 after its second, mostly Metal2
  at the combiner's crossbar) when it was stopped for time (runs/route_73ce4f7.rst). The GDS, the hand-off views,
  a whole sign-off run and its pending list wait on a routed database, and so does RTL freeze.
* The timing loop's dead zone follows the channel (design review, DR-13), so some two-path channels keep the
  window a sample late. DR-15 and DR-16 are smaller weaknesses of the same loop.
* Mutants: survivors that no port-level test can see are listed with their reasons in signoff/pending.
* The locked limits plan 66,000 cells, twice the requirements' estimate of about 33,000 (signoff/pending).
* Icarus cannot compile the RTL (named struct patterns, packed-array parameters, a non-constant part-select), so
  the four-state simulation runs the synthesized netlist.

## Use

The test command is `make ci`. It runs the model's tests, `signoff run signoff/hrp_demod.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check, and
`signoff run --early` on the placed database. It ends with a line `N passed, N failed`.

| target | what it makes |
|---|---|
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching (build/flow/3_place.odb) |
| `make route`, `make gds`, `make eco` | clock tree, routing, final database, GDS, ECO on the routed database |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC in build/views |
| `make signoff` | the whole flow from a clean checkout, `signoff run` in full, then the project's own checks |
| `make scan-sim`, `make fourstate`, `make clock-report`, `make check-floorplan` | the project's own checks |
| `make reference`, `make reference-check` | the sky130 reference netlist and the byte-stream comparison |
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
| scripts/ | own checks and helpers of the flow |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | runs table, run records, layout pictures |
