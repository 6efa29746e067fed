# sunstone-kva: synthesis and layout of the partition and the top
include tools/tools.mk

NUM_CORES ?= 8
export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow

STAGES = synth floorplan pdn place abstract image

.PHONY: all $(addprefix kva_attn-,$(STAGES)) $(addprefix kva_engine-,$(STAGES))

all: kva_engine-place

# partition
$(addprefix kva_attn-,$(STAGES)): kva_attn-%:
	$(MAKE) -f flow/flow.mk LEVEL=kva_attn $*

# top; its layout stages read the partition's abstract
kva_engine-synth:
	$(MAKE) -f flow/flow.mk LEVEL=kva_engine synth

$(addprefix kva_engine-,$(filter-out synth,$(STAGES))): kva_engine-%: kva_attn-abstract kva_engine-synth
	$(MAKE) -f flow/flow.mk LEVEL=kva_engine $*

# floorplan and scan targets on the placed levels
.PHONY: check-floorplan check-floorplan-cases
check-floorplan:
	python3 scripts/check_floorplan.py flow/kva_attn.mk build/kva_attn/place.def
	python3 scripts/check_floorplan.py flow/kva_engine.mk build/kva_engine/place.def

# The check must fail every rule on its bad input.
check-floorplan-cases:
	mkdir -p build/tests
	! python3 scripts/check_floorplan.py --pending /dev/null --set MAX_ROUTING_LAYER=M7 flow/kva_attn.mk \
	    tests/cases/floorplan/kva_attn_bad.def > build/tests/floorplan_bad.txt
	for check in placed utilization keepouts pin_sides orientations layers chains; do \
	    grep -q "^FAIL $$check:" build/tests/floorplan_bad.txt || { echo "floorplan check passed $$check on a bad input"; exit 1; }; \
	done
	! python3 scripts/check_floorplan.py --pending /dev/null --set BLOCK_LEFS=tests/cases/floorplan/kva_attn_outline.lef \
	    --set "PLANNED_ORIENTATIONS=u_attn0=R0 u_attn1=MX u_attn2=MY u_attn3=R180" \
	    flow/kva_engine.mk tests/cases/floorplan/kva_engine_bad.def > build/tests/floorplan_bad_top.txt
	for check in outline channels orientations layers; do \
	    grep -q "^FAIL $$check:" build/tests/floorplan_bad_top.txt || { echo "floorplan check passed $$check on a bad top"; exit 1; }; \
	done
	@echo "floorplan check: every rule failed on its bad input"

# tests and continuous integration
include ci.mk
