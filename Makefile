SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all flow synth floorplan scan pdn place cts grt route gds eco clock-report signoff \
  check-floorplan early clean-flow FORCE

DESIGN ?= design.json
BUILD ?= build/flow
THREADS := 8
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

# synthesis reads only the top and the file list of the design description
$(HASH)/design.rtl: $(DESIGN) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(d["top"], *d["files"])' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/config.tcl flow/load.tcl
ROUTE_COMMON := $(FLOW_COMMON) flow/config_route.tcl flow/rc.tcl
SDC := constraints/flow.sdc constraints/func.sdc

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(call hashed,flow/synth.tcl flow/config.tcl flow/abc.script flow/abc_fast.script $(RTL_FILES)) $(HASH)/design.rtl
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
$(BUILD)/3_place.odb: $(call hashed,$(BUILD)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/rc.tcl $(FLOW_COMMON) $(SDC))
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl,place)
	@grep '^setup:' $(BUILD)/place.log

# clock trees, then setup and hold repair at both corners
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_1_cts.odb: $(call hashed,$(BUILD)/3_place.odb flow/cts.tcl flow/clock_tools.tcl $(ROUTE_COMMON) $(SDC))
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
	@grep '^slack:' $(BUILD)/cts.log

# hold in shift mode, where one core_clk edge clocks all three trees
$(BUILD)/4_cts.odb: $(call hashed,$(BUILD)/4_1_cts.odb flow/cts_shift.tcl flow/clock_tools.tcl $(ROUTE_COMMON) constraints/shift.sdc)
	$(call run,$(OPENROAD) flow/cts_shift.tcl,cts_shift)
	@grep '^slack:' $(BUILD)/cts_shift.log

# global route, repair on its parasitics, antennas; stops on overflow or a setup miss past the limit
# The limit is 10% of the core_clk period, the estimate's own accuracy: with 1.35 times the wire capacitance at
# the slow corner (flow/rc.tcl), 92 of the worst 100 setup paths of 882bbb8's route read within 10% of their
# extracted delay, on the safe side, and its -0.712 ns at global route became +0.097 ns extracted
# (run record "Route of the current flow, 882bbb8"). The routed database is repaired again by the ECO stage.
GRT_SETUP_LIMIT ?= -0.85
export GRT_SETUP_LIMIT
grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(call hashed,$(BUILD)/4_cts.odb flow/grt.tcl flow/repair_tools.tcl $(ROUTE_COMMON) $(SDC))
	$(call run,$(OPENROAD) flow/grt.tcl,grt)
	@grep '^slack:' $(BUILD)/grt.log

# fill, then detailed route
$(BUILD)/5_2_route.odb: $(call hashed,$(BUILD)/5_1_grt.odb flow/route.tcl $(ROUTE_COMMON) $(SDC))
	$(call run,$(OPENROAD) flow/route.tcl,route)
	@grep '^route:' $(BUILD)/route.log

# final database, netlist, parasitics and picture
route: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(call hashed,$(BUILD)/5_2_route.odb flow/final.tcl flow/clock_tools.tcl $(ROUTE_COMMON) $(SDC))
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl,final)
	@grep '^slack:' $(BUILD)/final.log

# GDS from the kit's cell layouts and the SRAMs'
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))')
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef)
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
# the SRAM layouts hold empty placeholder cells of the bit-cell kit
STREAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_.*
stream = $(PYTHON_EXE) scripts/stream_gds.py --def $(1) --top $(TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
  --map $(PLATFORM_DIR)/sg13g2.map --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty '$(STREAM_EMPTY)' --out $(2)

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(call hashed,$(BUILD)/6_final.odb scripts/stream_gds.py)
	$(call run,$(call stream,$(BUILD)/6_final.def,$@),gds)
	@grep '^stream:' $(BUILD)/gds.log

# ECO on the routed database, with the flow's extraction of each pass's input; a clean one passes through
# unchanged. The func pass repairs setup, slew, capacitance and hold with the flow's constraints, the shift pass
# hold with the shift-mode constraints; a func pass first gives each register on a port path far ahead of its
# clock's mean a clock string of its own (flow/eco.tcl). The func pass runs twice: on 9061d2a's route the first
# ended at -0.170 ns on the crossbar select class, whose wires its own buffers had changed, and the second starts
# from their extraction. A pass that finds nothing to repair copies its input.
eco: $(BUILD)/7_eco.gds
$(BUILD)/7_1_eco.odb: $(call hashed,$(BUILD)/6_final.odb flow/eco.tcl flow/repair_tools.tcl flow/clock_tools.tcl $(ROUTE_COMMON) $(SDC))
	$(call run,ECO_MODE=func ECO_IN=6_final ECO_OUT=7_1_eco $(OPENROAD) flow/eco.tcl,eco)
	@grep '^eco:' $(BUILD)/eco.log
$(BUILD)/7_2_eco.odb: $(call hashed,$(BUILD)/7_1_eco.odb flow/eco.tcl flow/repair_tools.tcl flow/clock_tools.tcl $(ROUTE_COMMON) $(SDC))
	$(call run,ECO_MODE=func ECO_IN=7_1_eco ECO_OUT=7_2_eco $(OPENROAD) flow/eco.tcl,eco_func2)
	@grep '^eco:' $(BUILD)/eco_func2.log
$(BUILD)/7_eco.odb: $(call hashed,$(BUILD)/7_2_eco.odb flow/eco.tcl flow/repair_tools.tcl $(ROUTE_COMMON) \
  constraints/shift.sdc)
	$(call run,ECO_MODE=shift ECO_IN=7_2_eco ECO_OUT=7_eco $(OPENROAD) flow/eco.tcl,eco_shift)
	@grep '^eco:' $(BUILD)/eco_shift.log
$(BUILD)/7_eco.gds: $(call hashed,$(BUILD)/7_eco.odb scripts/stream_gds.py)
	$(call run,$(call stream,$(BUILD)/7_eco.def,$@),eco_gds)
	@grep '^stream:' $(BUILD)/eco_gds.log

flow: eco

# hand-off views and their read-back
include flow/views.mk

# clock skew and insertion delay of the routed trees
CLOCK_REPORT_DB ?= $(BUILD)/7_eco.odb
clock-report: $(CLOCK_REPORT_DB)
	DB=$(CLOCK_REPORT_DB) openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl

# whole flow from a clean checkout, then signoff and the project's own checks
OWN_CHECKS ?= check-floorplan-final clock-report scan-sim fourstate fetch-fourstate cdc-reset trace-check antenna-strict
.PHONY: check-floorplan-final $(OWN_CHECKS)
# a release passes SIGNOFF_ARGS=--release
SIGNOFF_ARGS ?=
signoff: gds eco
	signoff run -j $(THREADS) signoff/hrp_demod.toml $(SIGNOFF_ARGS); verdict=$$?; \
	  $(MAKE) -k $(OWN_CHECKS); checks=$$?; \
	  echo "signoff: verdict exit $$verdict, own checks exit $$checks"; \
	  exit $$(( verdict || checks ))

# checks of the placed design
check-floorplan: $(BUILD)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --settings flow/config.tcl \
	  --floorplan $(BUILD)/1_floorplan.odb --placed $(BUILD)/3_place.odb --chains $(BUILD)/scan_chains.txt

FINAL_DB ?= $(BUILD)/7_eco.odb
check-floorplan-final: $(FINAL_DB)
	openroad -python -exit scripts/check_floorplan.py --settings flow/config.tcl \
	  --floorplan $(BUILD)/1_floorplan.odb --placed $(FINAL_DB) --chains $(BUILD)/scan_chains.txt

early: $(BUILD)/3_place.odb
	signoff run signoff/hrp_demod.toml --early $(BUILD)/3_place.odb

clean-flow:
	rm -rf $(BUILD)/hash $(BUILD)/*.odb $(BUILD)/*.log $(BUILD)/synth.v $(BUILD)/*.gds $(BUILD)/*.def $(BUILD)/*.spef $(VIEWS) $(VIEWS_WORK)

-include flow/sky130/reference.mk
include flow/checks.mk
include flow/trace.mk

# the checks that CI runs on every landing: model tests, function checks with mutants, flow through placement
.PHONY: ci
ci:
	bash scripts/ci.sh
