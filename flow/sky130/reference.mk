# sky130 reference netlist and the reference check

REF_DESIGN ?= designs/sky130.json
REF_BUILD ?= build/sky130
REF_IHP_NETLIST ?= build/flow/synth.v
REF_THREADS := 4
REF_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REF_DESIGN)"))["files"]))')

.PHONY: reference reference-synth reference-check FORCE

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

# both netlists on every bench case, byte streams compared
reference-check: $(REF_BUILD)/reference.v
	python3 scripts/reference_check.py --reference $(REF_BUILD)/reference.v --ihp $(REF_IHP_NETLIST) \
	  --build $(REF_BUILD)/check --threads $(REF_THREADS)

reference: reference-check
