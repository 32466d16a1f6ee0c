# hrp_demod: HRP BPM-BPSK RAKE demodulator on IHP SG13G2

`hrp_demod` demodulates the data part of an HRP UWB frame. Samples arrive at chip rate on a 64-bit bus and are
held in a ring of eight two-port SRAMs. After the SFD event, twelve RAKE fingers are chosen from the channel
impulse response in a single-port SRAM, both candidate bursts of every symbol are combined over them in four
complex multiply-accumulate lanes, and a carrier loop and a timing loop track the signal. The 0.85 Mb/s PHR and
the 6.81 Mb/s payload are decoded (Viterbi, then RS(63,55)), and the payload bytes leave on a valid/ready stream.
Software sees an AHB-Lite register file. The block is one flat level with three asynchronous clocks (core_clk
120 MHz, smp_clk 124.8 MHz, hclk 50 MHz), closed at the IHP slow corner. A sky130 netlist of the same RTL is
synthesized as a reference that must give the same byte stream on the same testbench.

![routed layout of 16d86ab](runs/route_16d86ab.png)

**The block is not signed off.** A whole sign-off run has been made on the routed database of the frozen RTL
(16d86ab, flow of 9d1ccd1). It ends SIGNOFF OPEN: 25 checks pass, among them drc, lvs, ir and crossings, and
every miss stands in signoff/pending with its figure (runs/signoff_16d86ab.rst). The ECO stage, which repairs
the misses below, was stopped for time, so the sign-off run read the final database in its place. The figures
below name the run and commit that made them.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 | sign-off bench, RTL of bd5629f with the current bench |
| payload cost (bench_payload_symbol_cycles) | at most 15.38 cycles | 12.02 | bench workload, bd5629f |
| coverage of lines and branches | 90% | 99.7% of lines, 98.4% of branches | sign-off coverage, RTL of bd5629f with the current bench |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control | sign-off mutants, RTL of bd5629f with the current bench |
| per-symbol trace against the model, 4 and 6 lanes | every symbol equal | 17 cases, 6 configurations (sky130 ring at 85 MHz on 4 cases), pass | trace check, c26fc2d with the new sky130 ring |
| synthesized cells, LANES = 4 | about 33,000 (estimate) | 48,156 logic cells | synthesis, 16d86ab |
| sky130 reference: same byte stream | all cases equal | at 85 MHz 4 of 17 cases equal (pending); at the bench's clocks 17 of 17; 48,156 IHP against 50,701 sky130 logic cells | reference check, c26fc2d with the new sky130 ring |
| outline | 52% at 1.5:1, long side west | core 1,320.00 x 1,980.72 um, die 1,340.16 x 2,003.40 um; 63.5% after routing | floorplan and final, 16d86ab |
| detailed route violations | 0 | 0 after 8 passes and one antenna round | route, 16d86ab |
| setup, core_clk, slow corner | no negative slack | -2.480 ns, 90 endpoints (pending) | sign-off, 16d86ab final |
| hold, every mode and corner | no negative slack | -0.051 ns at the fast corner, 6 endpoints (pending) | sign-off, 16d86ab final |
| slew and capacitance | Liberty and SDC limits | 145 slew, 45 capacitance misses at the slow corner (pending) | sign-off, 16d86ab final |
| clock-pin slew at typ | 150 ps | 263 ps on 30 sample-tree pins (pending) | sign-off, 16d86ab final |
| static IR drop per rail | 3% | passed | sign-off ir, 16d86ab final |
| LVS | clean | passed (11 of 11) | sign-off lvs, 16d86ab final |
| DRC | clean | passed (main rules; the extra rules left out as at a release, density not checked) | sign-off drc, 16d86ab final |
| scan shift through the eight chains | all pass | 8 of 8 on the routed netlist | scan-sim, 16d86ab final |
| floorplan and scan targets on the routed database | all pass | 27,585 passed, 0 failed | check-floorplan, 16d86ab final |
| clock trees: fanout at most 8, skew and insertion delay | reported | pass; core_clk registers 3.02 ns mean, 1.15 ns spread at the slow corner | clock-report, 16d86ab final |
| power at the bench's workload | reported | 48.6 mW | sign-off power, 16d86ab final |
| unknowns after reset (four-state) | none on a control output | pass | fourstate, 16d86ab |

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
reference check; `make signoff`.

Open, each with its reason in signoff/pending or below:

* Timing on the routed design. Global route estimated the combiner's crossbar select nets well below what
  extraction finds, so weak gates were left on them: after routing, setup misses by 2.48 ns on 90 endpoints and
  145 pins break the slew limit (runs/route_16d86ab.rst). The ECO stage repairs them on the extracted database
  (on the route of 976e51b its repair reached -0.004 ns before rerouting), but its detailed route found 11,662
  violations in its first pass and was stopped. Six ring capture paths miss hold by up to 0.051 ns at the fast
  corner.
* Clock-pin slew on 30 sample-tree pins (263 ps at typ against 150 ps): one leaf net of the sample tree runs
  530 um along the ring column.
* The hand-off views (`make views`) have been made and read back only from the final database of c26fc2d's
  route, standing in for the ECO stage's output, which that run did not make (run record "Hand-off views of
  c26fc2d's route"). Their read-back passed, with all twelve setup and hold figures equal to sign-off's.
  `make signoff` has not yet run end to end from a clean checkout.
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
* Icarus cannot compile the RTL (named struct patterns, packed-array parameters, a non-constant part-select), so
  the four-state simulation runs the synthesized netlist.

`make ci` passed at 954da19 on a clean clone with an empty HOME (5 passed, 0 failed, 13 minutes); the commits
after it change only documents and run records.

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
