# Stages of one level, each redone only when the content of its inputs changes
BUILD_DIR ?= build
include tools/tools.mk
include flow/$(LEVEL).mk

export RESULTS_DIR ?= $(BUILD_DIR)/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
export SDC_FILE = constraints/$(LEVEL).func.sdc
export NETLIST = $(RESULTS_DIR)/synth/netlist.v
export SCAN_PORT_OFFSET ?= 0
NUM_CORES ?= 8
export NUM_CORES

# Both levels move the M6 tracks to 12 nm off the die's edge, as M4's are, so that the
# partition's pins on both layers meet the top's tracks in every orientation.
export TRACK_OFFSETS = M6 0.012

STAGE = python3 flow/stage.py
CONSTRAINTS = $(wildcard constraints/$(LEVEL).*.sdc)

# Every layout stage reads the timing libraries, the blocks' views among them, and the tool's own
# settings for layout.
LIBRARIES = flow/libraries.tcl $(filter-out ss ff tt,$(BLOCK_LIBS)) $(LAYOUT_HOOK) $(ROUTED_REPAIR_HOOK)

# Each stage is keyed on the settings that it reads, so a change to a later stage's settings
# leaves the earlier stages as they are.
SYNTH_VARIABLES = DESIGN_NAME MACROS BLOCKS SYNTH_USE_VT DONT_USE_CELLS SYNTH_EFFORT
FLOORPLAN_VARIABLES = $(SYNTH_VARIABLES) TRACK_OFFSETS ASAP7_USE_VT BLOCK_LEFS BLOCK_LIBS CORE_UTILIZATION PLACE_GROWTH CORE_ASPECT_RATIO CORE_MARGIN \
    DIE_MARGIN_X DIE_MARGIN_Y CHANNEL_WIDTH MACRO_PLACEMENT_TCL MACRO_KEEPOUT MACRO_CHANNEL BASIS_CORRIDOR TAP_CELL_NAME TAP_DISTANCE \
    IO_CONSTRAINTS IO_PLACER_H IO_PLACER_V IO_CLOCK_OFFSET IO_CORNER_BAND IO_FUNCTIONAL_SPAN IO_MOUTH_SPAN \
    PDN_STRAP_PITCH PDN_M6_OFFSET PDN_M6_WIDTH PDN_M6_SPACING
PDN_VARIABLES = $(FLOORPLAN_VARIABLES) PDN_TCL PDN_M5_PITCH BUMP_PITCH SUPPLY_PIN_PITCH SUPPLY_PIN_LENGTH SUPPLY_PIN_LAYER SUPPLY_PIN_EDGE_GAP
PLACE_VARIABLES = $(PDN_VARIABLES) MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS SCAN_PORT_OFFSET \
    SCAN_CHAIN_LIMIT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLVT_LIMIT \
    SPARE_PITCH SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_CLOCK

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
	    --inputs $(CONSTRAINTS) $(NETLIST) $(BLOCK_LEFS) \
	        flow/floorplan.tcl $(LIBRARIES) flow/scan_swap.tcl flow/$(MACRO_PLACEMENT_TCL) flow/$(IO_CONSTRAINTS) \
	    --outputs $(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/floorplan.def \
	    -- $(PNR) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) --stage $(LEVEL).pdn --stamp $(RESULTS_DIR)/pdn.stamp --log $(LOG_DIR)/pdn.log \
	    --variables $(PDN_VARIABLES) \
	    --inputs $(RESULTS_DIR)/floorplan.odb flow/pdn.tcl flow/supply_pins.tcl $(LIBRARIES) flow/$(PDN_TCL) flow/bumps.tcl \
	    --outputs $(RESULTS_DIR)/pdn.odb $(RESULTS_DIR)/pdn.def \
	    -- $(PNR) flow/pdn.tcl

place: pdn
	$(STAGE) --stage $(LEVEL).place --stamp $(RESULTS_DIR)/place.stamp --log $(LOG_DIR)/place.log \
	    --variables $(PLACE_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(RESULTS_DIR)/pdn.odb flow/place.tcl $(LIBRARIES) flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl \
	    --outputs $(RESULTS_DIR)/place.odb $(RESULTS_DIR)/place.def \
	    -- $(PNR) flow/place.tcl

CTS_VARIABLES = $(PLACE_VARIABLES) CTS_TCL CTS_BUFFERS TREE_CLOCKS MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW \
    CLOCK_TRUNK_BUFFER CLOCK_TRUNK_STEP CLOCK_TAP_GAP

.PHONY: cts
cts: place
	$(STAGE) --stage $(LEVEL).cts --stamp $(RESULTS_DIR)/cts.stamp --log $(LOG_DIR)/cts.log \
	    --variables $(CTS_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(RESULTS_DIR)/place.odb flow/cts.tcl flow/$(CTS_TCL) $(LIBRARIES) flow/report.tcl \
	    --outputs $(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/cts.def \
	    -- $(PNR) flow/cts.tcl

GRT_VARIABLES = $(CTS_VARIABLES) ROUTING_ADJUSTMENTS GRT_ITERATIONS

.PHONY: grt
grt: cts
	$(STAGE) --stage $(LEVEL).grt --stamp $(RESULTS_DIR)/grt.stamp --log $(LOG_DIR)/grt.log \
	    --variables $(GRT_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(RESULTS_DIR)/cts.odb flow/grt.tcl $(LIBRARIES) flow/report.tcl \
	    --outputs $(RESULTS_DIR)/grt.odb $(RESULTS_DIR)/grt.def \
	    -- $(PNR) flow/grt.tcl

ROUTE_VARIABLES = $(GRT_VARIABLES) DETAILED_ROUTE_ITERATIONS

.PHONY: route
route: grt
	$(STAGE) --stage $(LEVEL).route --stamp $(RESULTS_DIR)/route.stamp --log $(LOG_DIR)/route.log \
	    --variables $(ROUTE_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(RESULTS_DIR)/grt.odb flow/route.tcl $(LIBRARIES) flow/report.tcl \
	    --outputs $(RESULTS_DIR)/route.odb $(RESULTS_DIR)/route.def \
	    -- $(PNR) flow/route.tcl

FINAL_VARIABLES = $(ROUTE_VARIABLES) FILL_CELLS VIEW_CORNERS
export VIEW_CORNERS = ss tt ff

.PHONY: fill finish gds final
fill: route
	$(STAGE) --stage $(LEVEL).fill --stamp $(RESULTS_DIR)/fill.stamp --log $(LOG_DIR)/fill.log \
	    --variables $(FINAL_VARIABLES) \
	    --inputs $(RESULTS_DIR)/route.odb flow/fill.tcl $(LIBRARIES) \
	    --outputs $(RESULTS_DIR)/fill.odb $(RESULTS_DIR)/fill.def \
	    -- $(PNR) flow/fill.tcl

finish: fill
	$(STAGE) --stage $(LEVEL).finish --stamp $(RESULTS_DIR)/finish.stamp --log $(LOG_DIR)/finish.log \
	    --variables $(FINAL_VARIABLES) \
	    --inputs $(CONSTRAINTS) $(RESULTS_DIR)/fill.odb flow/finish.tcl $(LIBRARIES) flow/report.tcl \
	    --outputs $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final/final.v \
	        $(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/final/$(corner).spef) \
	    -- $(PNR) flow/finish.tcl

# GDS of the level, merged by KLayout from the final DEF, the kit's cell layouts and each block's
# own GDS. The memories have no layout and stay black boxes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
GDS_CELLS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)
gds: finish
	$(STAGE) --stage $(LEVEL).gds --stamp $(RESULTS_DIR)/gds.stamp --log $(LOG_DIR)/gds.log \
	    --variables GDS_ALLOW_EMPTY \
	    --inputs $(RESULTS_DIR)/final.def flow/gds_merge.py $(GDS_LEFS) $(GDS_CELLS) $(BLOCK_GDS) \
	    --outputs $(RESULTS_DIR)/final.gds \
	    -- klayout -b -r flow/gds_merge.py -rd in_def=$(RESULTS_DIR)/final.def -rd top=$(DESIGN_NAME) \
	        -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" -rd blocks="$(BLOCK_GDS)" \
	        -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(RESULTS_DIR)/final.gds

# Hand-off views from the routed database: the LEF and one Liberty view a corner, each corner in
# a session of its own. ABSTRACT_SOURCE = place gives early views from the placed database.
ABSTRACT_SOURCE ?= final
export ABSTRACT_SOURCE
ABSTRACT_STAGE = $(if $(filter final,$(ABSTRACT_SOURCE)),finish,$(ABSTRACT_SOURCE))
ABSTRACT_INPUTS = $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb \
    $(if $(filter final,$(ABSTRACT_SOURCE)),$(foreach corner,$(VIEW_CORNERS),$(RESULTS_DIR)/final/$(corner).spef))
.PHONY: abstract
abstract: $(ABSTRACT_STAGE)
	mkdir -p $(RESULTS_DIR)/views
	for corner in $(VIEW_CORNERS); do \
	    CORNERS=$$corner $(STAGE) --stage $(LEVEL).abstract.$$corner --stamp $(RESULTS_DIR)/views/$$corner.stamp \
	        --log $(LOG_DIR)/abstract.$$corner.log --variables CORNERS ABSTRACT_SOURCE $(FINAL_VARIABLES) \
	        --inputs $(CONSTRAINTS) $(ABSTRACT_INPUTS) flow/abstract.tcl $(LIBRARIES) \
	        --outputs $(RESULTS_DIR)/views/$(DESIGN_NAME)_$$corner.lib \
	            $$([ $$corner = ss ] && echo $(RESULTS_DIR)/views/$(DESIGN_NAME).lef) \
	        -- $(PNR) flow/abstract.tcl || exit 1; \
	done

# routed level handed off: GDS and views
final: gds abstract

# Clock skew and insertion delay of the routed level, one session a corner; at a level with
# blocks, also flat with the blocks' own routed netlists and parasitics.
BLOCK_MACROS = $(if $(BLOCKS),$(shell MAKEFLAGS= $(MAKE) -s -f flow/flow.mk LEVEL=$(BLOCKS) print-MACROS))
.PHONY: clock-report print-%
clock-report: finish
	for corner in $(VIEW_CORNERS); do \
	    CORNERS=$$corner CLOCK_REPORT_SCOPE=level $(PNR) flow/clock_report.tcl \
	        > $(LOG_DIR)/clock.level.$$corner.log 2>&1 || { tail $(LOG_DIR)/clock.level.$$corner.log; exit 1; }; \
	    if [ -n "$(BLOCKS)" ]; then \
	        CORNERS=$$corner CLOCK_REPORT_SCOPE=flat BLOCK_LIBS= BLOCK_DIR=$(BUILD_DIR)/$(BLOCKS) \
	        MACROS="$(MACROS) $(BLOCK_MACROS)" \
	        $(PNR) flow/clock_report.tcl > $(LOG_DIR)/clock.flat.$$corner.log 2>&1 \
	        || { tail $(LOG_DIR)/clock.flat.$$corner.log; exit 1; }; \
	    fi; \
	done
	cat $(REPORTS_DIR)/clock.*.txt

print-%:
	@echo $($*)

# Picture of a placed or routed level for the documents, drawn by OpenROAD from the DEF of
# IMAGE_STAGE (place or final). Cells show only at a few pixels a row, so the level is drawn at
# IMAGE_WIDTH and reduced to a small PNG.
IMAGE_STAGE ?= place
IMAGE_SOURCE = $(if $(filter final,$(IMAGE_STAGE)),finish,$(IMAGE_STAGE))
.PHONY: image
image: $(IMAGE_SOURCE)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/$(IMAGE_STAGE).def IMAGE_PNG=$(RESULTS_DIR)/$(IMAGE_STAGE).png \
	    openroad -threads $(NUM_CORES) -no_splash -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1
	magick $(RESULTS_DIR)/$(IMAGE_STAGE).png -resize 800x -colors 16 doc/images/$(LEVEL)_$(IMAGE_STAGE).png
