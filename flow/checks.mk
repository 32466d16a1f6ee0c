.PHONY: scan-sim fourstate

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
fourstate:
	python3 scripts/fourstate_sim.py --design $(DESIGN) --netlist $(BUILD)/synth.v --out $(CHECKS)/fourstate
