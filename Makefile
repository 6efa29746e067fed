# sunstone-kva: synthesis and layout of the partition and the top
include tools/tools.mk

NUM_CORES ?= 8
export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow

STAGES = synth floorplan pdn place cts grt route fill finish gds abstract final image

.PHONY: all $(addprefix kva_attn-,$(STAGES)) $(addprefix kva_engine-,$(STAGES))

all: kva_engine-final

# partition
$(addprefix kva_attn-,$(STAGES)): kva_attn-%:
	$(MAKE) -f flow/flow.mk LEVEL=kva_attn $*

# top; its layout stages read the routed partition's views, and its GDS holds the partition's
kva_engine-synth:
	$(MAKE) -f flow/flow.mk LEVEL=kva_engine synth

$(addprefix kva_engine-,$(filter-out synth gds final,$(STAGES))): kva_engine-%: kva_attn-abstract kva_engine-synth
	$(MAKE) -f flow/flow.mk LEVEL=kva_engine $*

kva_engine-gds kva_engine-final: kva_engine-%: kva_attn-final kva_engine-synth
	$(MAKE) -f flow/flow.mk LEVEL=kva_engine $*

# clock skew and insertion delay at each routed level and across both
.PHONY: clock-report
clock-report: kva_engine-finish
	$(MAKE) -f flow/flow.mk LEVEL=kva_attn clock-report
	$(MAKE) -f flow/flow.mk LEVEL=kva_engine clock-report

# Sign-off: every level rebuilt from nothing to GDS and views, then the sign-off command on the
# partition and on the top, and the project's clock report. It runs outside CI, one level at a
# time, since a sign-off of either level takes most of the machine's memory.
SIGNOFF_FULL_JOBS ?= 4
.PHONY: signoff
signoff:
	rm -rf build/kva_attn build/kva_engine
	$(MAKE) kva_engine-final clock-report
	status=0; \
	signoff run signoff/kva_attn.toml -j $(SIGNOFF_FULL_JOBS) || status=1; \
	signoff run signoff/kva_engine.toml -j $(SIGNOFF_FULL_JOBS) || status=1; \
	exit $$status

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
