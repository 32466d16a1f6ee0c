SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all flow synth floorplan scan pdn place check-floorplan early clean-flow FORCE

DESIGN ?= design.json
BUILD ?= build/flow
THREADS := 6
CORE_SIZE ?=
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export BUILD TOP RTL_FILES CORE_SIZE

OPENROAD := openroad -exit -no_init -threads $(THREADS)
run = $(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(2).log; exit 1; }

all: flow

# content stamps: a stage is redone when an input's content changes, never for its date alone
HASH := $(BUILD)/hash
$(HASH)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
FORCE:
hashed = $(patsubst %,$(HASH)/%.md5,$(1))

FLOW_COMMON := flow/config.tcl flow/load.tcl
SDC := constraints/flow.sdc constraints/func.sdc

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(call hashed,flow/synth.tcl flow/config.tcl flow/abc.script $(DESIGN) $(RTL_FILES))
	@mkdir -p $(BUILD)
	$(call run,yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log,synth_run)
	@cat $(BUILD)/synth_cells.txt

# floorplan, macros and pins
floorplan: $(BUILD)/1_floorplan.odb
$(BUILD)/1_floorplan.odb: $(call hashed,$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(SDC))
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@grep '^floorplan:' $(BUILD)/floorplan.log

# scan flops
scan: $(BUILD)/1_scan.odb
$(BUILD)/1_scan.odb: $(call hashed,$(BUILD)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON) $(SDC))
	$(call run,$(OPENROAD) flow/scan.tcl,scan)

# power grid
pdn: $(BUILD)/2_pdn.odb
$(BUILD)/2_pdn.odb: $(call hashed,$(BUILD)/1_scan.odb flow/pdn.tcl $(FLOW_COMMON))
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

# placement and scan stitching
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(call hashed,$(BUILD)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl $(FLOW_COMMON) $(SDC))
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl,place)
	@grep '^setup:' $(BUILD)/place.log

flow: place

# checks of the placed design
check-floorplan: $(BUILD)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --settings flow/config.tcl \
	  --floorplan $(BUILD)/1_floorplan.odb --placed $(BUILD)/3_place.odb --chains $(BUILD)/scan_chains.txt

early: $(BUILD)/3_place.odb
	signoff run signoff/hrp_demod.toml --early $(BUILD)/3_place.odb

clean-flow:
	rm -rf $(BUILD)/hash $(BUILD)/*.odb $(BUILD)/*.log $(BUILD)/synth.v
