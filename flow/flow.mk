# Stages of one level, each redone only when the content of its inputs changes
include tools/tools.mk
include flow/$(LEVEL).mk

export RESULTS_DIR ?= build/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
export SDC_FILE = constraints/$(LEVEL).func.sdc
export NETLIST = $(RESULTS_DIR)/synth/netlist.v
export SCAN_PORT_OFFSET ?= 0

STAGE = python3 flow/stage.py
SETTINGS = flow/$(LEVEL).mk flow/flow.mk $(wildcard constraints/$(LEVEL).*.sdc)

.PHONY: synth floorplan pdn place

synth:
	mkdir -p $(RESULTS_DIR)/synth
	python3 flow/sources.py $(LEVEL) $(RESULTS_DIR)/synth/files.f
	$(STAGE) --stage $(LEVEL).synth --stamp $(RESULTS_DIR)/synth/stamp --log $(LOG_DIR)/synth.log \
	    --inputs $(SETTINGS) $(SYNTH_SCRIPT) $(RESULTS_DIR)/synth/files.f $$(cat $(RESULTS_DIR)/synth/files.f) \
	    --outputs $(NETLIST) \
	    -- $(SYNTH) $(SYNTH_SCRIPT) $(DESIGN_NAME) $(RESULTS_DIR)/synth/files.f $(SDC_FILE) $(RESULTS_DIR)/synth "$(BLOCKS)"

floorplan: synth
	$(STAGE) --stage $(LEVEL).floorplan --stamp $(RESULTS_DIR)/floorplan.stamp --log $(LOG_DIR)/floorplan.log \
	    --inputs $(SETTINGS) $(NETLIST) $(BLOCK_LEFS) $(filter-out ss ff tt,$(BLOCK_LIBS)) \
	        flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/$(MACRO_PLACEMENT_TCL) flow/$(IO_CONSTRAINTS) \
	    --outputs $(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/floorplan.def \
	    -- $(PNR) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) --stage $(LEVEL).pdn --stamp $(RESULTS_DIR)/pdn.stamp --log $(LOG_DIR)/pdn.log \
	    --inputs $(SETTINGS) $(RESULTS_DIR)/floorplan.odb flow/pdn.tcl flow/libraries.tcl flow/$(PDN_TCL) \
	    --outputs $(RESULTS_DIR)/pdn.odb $(RESULTS_DIR)/pdn.def \
	    -- $(PNR) flow/pdn.tcl

place: pdn
	$(STAGE) --stage $(LEVEL).place --stamp $(RESULTS_DIR)/place.stamp --log $(LOG_DIR)/place.log \
	    --inputs $(SETTINGS) $(RESULTS_DIR)/pdn.odb flow/place.tcl flow/libraries.tcl flow/scan_stitch.tcl flow/report.tcl \
	    --outputs $(RESULTS_DIR)/place.odb $(RESULTS_DIR)/place.def \
	    -- $(PNR) flow/place.tcl

# Abstract views for the top, from the partition's placed database: one session a corner.
ABSTRACT_SOURCE ?= place
export ABSTRACT_SOURCE
.PHONY: abstract
abstract: $(ABSTRACT_SOURCE)
	mkdir -p $(RESULTS_DIR)/abstract
	for corner in ss ff tt; do \
	    CORNERS=$$corner $(STAGE) --stage $(LEVEL).abstract.$$corner --stamp $(RESULTS_DIR)/abstract/$$corner.stamp \
	        --log $(LOG_DIR)/abstract.$$corner.log --variables CORNERS \
	        --inputs $(SETTINGS) $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/libraries.tcl \
	        --outputs $(RESULTS_DIR)/abstract/$(DESIGN_NAME).$$corner.lib \
	        -- $(PNR) flow/abstract.tcl || exit 1; \
	done
