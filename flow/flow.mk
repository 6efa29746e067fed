# Stages of one level, each redone only when the content of its inputs changes
include tools/tools.mk
include flow/$(LEVEL).mk

export RESULTS_DIR ?= build/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
export SDC_FILE = constraints/$(LEVEL).func.sdc
export NETLIST = $(RESULTS_DIR)/synth/netlist.v
export SCAN_PORT_OFFSET ?= 0
NUM_CORES ?= 8
export NUM_CORES

STAGE = python3 flow/stage.py
CONSTRAINTS = $(wildcard constraints/$(LEVEL).*.sdc)

# Each stage is keyed on the settings that it reads, so a change to a later stage's settings
# leaves the earlier stages as they are.
SYNTH_VARIABLES = DESIGN_NAME MACROS BLOCKS SYNTH_USE_VT DONT_USE_CELLS SYNTH_EFFORT
FLOORPLAN_VARIABLES = $(SYNTH_VARIABLES) ASAP7_USE_VT BLOCK_LEFS BLOCK_LIBS CORE_UTILIZATION PLACE_GROWTH CORE_ASPECT_RATIO CORE_MARGIN \
    DIE_MARGIN_X DIE_MARGIN_Y CHANNEL_WIDTH MACRO_PLACEMENT_TCL MACRO_KEEPOUT MACRO_CHANNEL TAP_CELL_NAME TAP_DISTANCE \
    IO_CONSTRAINTS IO_PLACER_H IO_PLACER_V IO_CLOCK_OFFSET IO_CORNER_BAND IO_FUNCTIONAL_SPAN IO_MOUTH_SPAN \
    PDN_STRAP_PITCH PDN_M6_OFFSET PDN_M6_WIDTH PDN_M6_SPACING
PDN_VARIABLES = $(FLOORPLAN_VARIABLES) PDN_TCL BUMP_PITCH
PLACE_VARIABLES = $(PDN_VARIABLES) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS SCAN_PORT_OFFSET \
    SCAN_CHAIN_LIMIT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLVT_LIMIT

.PHONY: synth floorplan pdn place

synth:
	mkdir -p $(RESULTS_DIR)/synth
	python3 flow/sources.py $(LEVEL) $(RESULTS_DIR)/synth/files.f
	$(STAGE) --stage $(LEVEL).synth --stamp $(RESULTS_DIR)/synth/stamp --log $(LOG_DIR)/synth.log \
	    --variables $(SYNTH_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(SYNTH_SCRIPT) $(RESULTS_DIR)/synth/files.f $$(cat $(RESULTS_DIR)/synth/files.f) \
	    --outputs $(NETLIST) \
	    -- $(SYNTH) $(SYNTH_SCRIPT) $(DESIGN_NAME) $(RESULTS_DIR)/synth/files.f $(SDC_FILE) $(RESULTS_DIR)/synth "$(BLOCKS)"

floorplan: synth
	$(STAGE) --stage $(LEVEL).floorplan --stamp $(RESULTS_DIR)/floorplan.stamp --log $(LOG_DIR)/floorplan.log \
	    --variables $(FLOORPLAN_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(NETLIST) $(BLOCK_LEFS) $(filter-out ss ff tt,$(BLOCK_LIBS)) \
	        flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/$(MACRO_PLACEMENT_TCL) flow/$(IO_CONSTRAINTS) \
	    --outputs $(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/floorplan.def \
	    -- $(PNR) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) --stage $(LEVEL).pdn --stamp $(RESULTS_DIR)/pdn.stamp --log $(LOG_DIR)/pdn.log \
	    --variables $(PDN_VARIABLES) \
	    --inputs $(RESULTS_DIR)/floorplan.odb flow/pdn.tcl flow/libraries.tcl flow/$(PDN_TCL) \
	    --outputs $(RESULTS_DIR)/pdn.odb $(RESULTS_DIR)/pdn.def \
	    -- $(PNR) flow/pdn.tcl

place: pdn
	$(STAGE) --stage $(LEVEL).place --stamp $(RESULTS_DIR)/place.stamp --log $(LOG_DIR)/place.log \
	    --variables $(PLACE_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(RESULTS_DIR)/pdn.odb flow/place.tcl flow/libraries.tcl flow/scan_stitch.tcl flow/report.tcl \
	    --outputs $(RESULTS_DIR)/place.odb $(RESULTS_DIR)/place.def \
	    -- $(PNR) flow/place.tcl

# Abstract views for the top, from the partition's placed database: one session a corner.
ABSTRACT_SOURCE ?= place
export ABSTRACT_SOURCE
.PHONY: abstract
abstract: $(ABSTRACT_SOURCE)
	mkdir -p $(RESULTS_DIR)/views
	for corner in ss ff tt; do \
	    CORNERS=$$corner $(STAGE) --stage $(LEVEL).abstract.$$corner --stamp $(RESULTS_DIR)/views/$$corner.stamp \
	        --log $(LOG_DIR)/abstract.$$corner.log --variables CORNERS $(PLACE_VARIABLES) \
	        --inputs $(CONSTRAINTS) $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/libraries.tcl \
	        --outputs $(RESULTS_DIR)/views/$(DESIGN_NAME)_$$corner.lib \
	        -- $(PNR) flow/abstract.tcl || exit 1; \
	done

# Picture of the placed level for the documents, drawn by OpenROAD from the DEF. Cells show only
# at a few pixels a row, so the level is drawn at IMAGE_WIDTH and reduced to a small PNG.
.PHONY: image
image: place
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/place.def IMAGE_PNG=$(RESULTS_DIR)/place.png \
	    openroad -threads $(NUM_CORES) -no_splash -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1
	magick $(RESULTS_DIR)/place.png -resize 800x -colors 16 doc/images/$(LEVEL)_place.png
