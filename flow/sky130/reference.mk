# sky130 reference netlist, its views and the reference check

REF_DESIGN ?= designs/sky130.json
REF_BUILD ?= build/sky130
REF_IHP_NETLIST ?= build/flow/synth.v
REF_THREADS := 4
REF_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REF_DESIGN)"))["files"]))')

.PHONY: reference reference-synth reference-views reference-check reference-check-85 FORCE

# content stamps, kept apart from the IHP flow's
$(REF_BUILD)/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
FORCE:

# synthesis for sky130_fd_sc_hd, typical corner
reference-synth: $(REF_BUILD)/reference.v
$(REF_BUILD)/reference.v: $(patsubst %,$(REF_BUILD)/hash/%.md5,flow/sky130/synth.tcl $(REF_DESIGN) $(REF_FILES))
	@mkdir -p $(REF_BUILD)
	BUILD=$(REF_BUILD) TOP=hrp_demod RTL_FILES="$(REF_FILES)" \
	  yosys -q -c flow/sky130/synth.tcl -l $(REF_BUILD)/synth.log > $(REF_BUILD)/synth_run.log 2>&1 \
	  || { tail -n 30 $(REF_BUILD)/synth_run.log; exit 1; }
	@cat $(REF_BUILD)/reference_cells.txt

# hand-off views: the netlist and its 85 MHz constraints, then both instance counts
REF_VIEWS := $(VIEWS)/reference
reference-views: $(REF_VIEWS)/hrp_demod_sky130.v $(REF_VIEWS)/hrp_demod_sky130.sdc
$(REF_VIEWS)/hrp_demod_sky130.v: $(REF_BUILD)/hash/$(REF_BUILD)/reference.v.md5
	@mkdir -p $(@D)
	cp $(REF_BUILD)/reference.v $@
$(REF_VIEWS)/hrp_demod_sky130.sdc: $(REF_BUILD)/hash/constraints/sky130/hrp_demod.sdc.md5
	@mkdir -p $(@D)
	cp constraints/sky130/hrp_demod.sdc $@

reference: reference-views $(REF_IHP_NETLIST)
	set -o pipefail; python3 scripts/reference_check.py --counts --ihp $(REF_IHP_NETLIST) \
	  --reference $(REF_VIEWS)/hrp_demod_sky130.v | tee $(REF_VIEWS)/instances.txt

# every bench and schedule case on both netlists at the bench's clocks, byte streams compared
REF_CASES ?= tests/cases tests/cases_schedule
reference-check: $(REF_BUILD)/reference.v
	python3 scripts/reference_check.py --reference $(REF_BUILD)/reference.v --ihp $(REF_IHP_NETLIST) \
	  --cases $(REF_CASES) --build $(REF_BUILD)/check --threads $(REF_THREADS)

# the same with the sky130 netlist at its own 85 MHz core clock
REF_PERIOD_NS ?= 11.765
reference-check-85: $(REF_BUILD)/reference.v
	python3 scripts/reference_check.py --reference $(REF_BUILD)/reference.v --ihp $(REF_IHP_NETLIST) \
	  --cases $(REF_CASES) --reference-period-ns $(REF_PERIOD_NS) --build $(REF_BUILD)/check_85 \
	  --threads $(REF_THREADS)
