.PHONY: scan-sim fourstate fetch-fourstate cdc-reset antenna-strict antenna-strict-bad

BUILD ?= build/flow
DESIGN ?= design.json
CHECKS ?= build/checks
CHECK_THREADS := 4

# both checks read the flow's files as they stand and fail on a missing one; they have no prerequisites,
# so that running a check never starts the flow

# shift through every chain of the database that sign-off judges; SCAN_SIM_DB=$(BUILD)/4_cts.odb checks the chains
# before routing
SCAN_SIM_DB ?= $(BUILD)/7_eco.odb
scan-sim:
	python3 scripts/scan_shift_sim.py --db $(SCAN_SIM_DB) --chains $(BUILD)/scan_chains.txt \
	  --out $(CHECKS)/scan_shift --threads $(CHECK_THREADS)

# no unknown on a control output after reset, in Icarus
FOURSTATE_DESIGN ?= $(DESIGN)
FOURSTATE_NETLIST ?= $(BUILD)/synth.v
fourstate:
	python3 scripts/fourstate_sim.py --design $(FOURSTATE_DESIGN) --netlist $(FOURSTATE_NETLIST) --out $(CHECKS)/fourstate

# the window fetch's RTL in Icarus, which the whole block's RTL does not compile in; no unknown window data
# at any rotation
fetch-fourstate:
	python3 scripts/fetch_fourstate.py --design $(FOURSTATE_DESIGN) --out $(CHECKS)/fetch_fourstate

# the register crossings through short resets of core_clk and hclk, timed with the kit cell models
cdc-reset:
	python3 scripts/cdc_reset_sim.py --design $(DESIGN) --out $(CHECKS)/cdc_reset

# the kit's antenna rules with a diode counted only where it joins the gate at the layer judged; the second
# target judges a made-up inverter with a Metal1 plate on its input and must fail
ANTENNA_GDS ?= $(BUILD)/7_eco.gds
antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(TOP) --work $(CHECKS)/antenna_strict
antenna-strict-bad:
	@mkdir -p $(CHECKS)/antenna_bad
	$(PYTHON_EXE) scripts/antenna_strict.py --bad-input --gds $(CHECKS)/antenna_bad/antenna_bad.gds \
	  --top antenna_bad --work $(CHECKS)/antenna_bad | tee $(CHECKS)/antenna_bad/result.txt; \
	  test $${PIPESTATUS[0]} -eq 1 && grep -q '^antenna-strict: Ant.b_Metal1 ' $(CHECKS)/antenna_bad/result.txt
