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

# Sign-off: every level rebuilt from nothing to GDS and views; the sign-off command on the
# partition as soon as its views exist, beside the top's layout; then on the routed top the
# project's clock report, flat timing, hand-off, equivalence, scan shift, BIST and the four-state
# check of the routed netlists; the sign-off command on the top once the partition's run has ended
# (its levels check reads that run); the target check on both; and the worst paths of both runs.
# SIGNOFF_ARGS passes --record or --release to both sign-off runs. The power and drop of the test
# modes (make mode-power) run after it, each into a folder of its own.
# It runs outside CI: a sign-off of either level takes much of the machine's memory. The top's
# run holds about 11 GB itself and about 5 GB for each timing session, so on this machine's
# 47 GB it runs at 5 jobs and alone (at 10 jobs, beside other runs, it ran out of memory in the
# release run, run 026); the partition's takes about 6 GB and 3 GB a session.
SIGNOFF_FULL_JOBS ?= 5
SIGNOFF_BLOCK_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_STEPS = build/signoff-steps
.PHONY: signoff
signoff:
	rm -rf build/kva_attn build/kva_engine $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) kva_attn-final
	status=0; \
	( signoff run signoff/kva_attn.toml -j $(SIGNOFF_BLOCK_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_STEPS)/kva_attn.log 2>&1; \
	  echo $$? > $(SIGNOFF_STEPS)/kva_attn.rc ) & \
	if $(MAKE) kva_engine-final clock-report; then \
	    $(MAKE) flat-timing-run flat-timing-cases || status=1; \
	    $(MAKE) handoff-run || status=1; \
	    $(MAKE) check-equivalence || status=1; \
	    $(MAKE) gate-scan gate-scan-cases gate-bist gate-bist-cases check-four-state-gate check-four-state-gate-cases || status=1; \
	else \
	    status=1; \
	fi; \
	wait; \
	cat $(SIGNOFF_STEPS)/kva_attn.log; \
	[ "$$(cat $(SIGNOFF_STEPS)/kva_attn.rc 2>/dev/null)" = 0 ] || status=1; \
	signoff run signoff/kva_engine.toml -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) worst-paths || status=1; \
	[ $$status = 0 ] && echo "make signoff: every step ended without error" || echo "make signoff: a step failed"; \
	exit $$status

# The sign-off's DRC deck draws a fifth of the top's windows, so it also runs at seeds 2 and 3.
.PHONY: drc-seeds
drc-seeds:
	for seed in 2 3; do \
	    signoff run signoff/kva_engine.toml --only drc --seed $$seed -j 3 --out build/signoff-drc-seed$$seed || exit 1; \
	done

# setup and hold across both levels flat, each mode and corner in a session of its own
FLAT_MODES = func bist shift
FLAT_CORNERS = ss ff
FLAT_TOP = build/kva_engine
FLAT_BLOCK = build/kva_attn
FLAT_ENV = NUM_CORES=4 TOP_DIR=$(FLAT_TOP) BLOCK_DIR=$(FLAT_BLOCK) \
    MACROS="$(foreach level,kva_engine kva_attn,$(shell MAKEFLAGS= $(MAKE) -s -f flow/flow.mk LEVEL=$(level) print-MACROS))" \
    ASAP7_USE_VT="$(shell MAKEFLAGS= $(MAKE) -s -f flow/flow.mk LEVEL=kva_engine print-ASAP7_USE_VT)"
.PHONY: flat-timing flat-timing-run flat-timing-cases
flat-timing: kva_engine-finish
	$(MAKE) flat-timing-run

flat-timing-run:
	mkdir -p $(FLAT_TOP)/logs
	status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        FLAT_MODE=$$mode CORNERS=$$corner $(FLAT_ENV) $(FLAT_TIMING) > $(FLAT_TOP)/logs/flat.$$mode.$$corner.log 2>&1 || status=1; \
	        grep -E "^(FAIL|OPEN|all) " $(FLAT_TOP)/logs/flat.$$mode.$$corner.log | sed "s/^/$$mode $$corner: /"; \
	    done; \
	done; \
	exit $$status

# The flat timing must fail on a missing SPEF, on nets without parasitics and on negative slack.
flat-timing-cases:
	mkdir -p build/tests/flat
	! FLAT_MODE=func CORNERS=ss $(FLAT_ENV) BLOCK_SPEF=tests/cases/flat/absent.spef FLAT_REPORTS=build/tests/flat/absent \
	    $(FLAT_TIMING) > build/tests/flat/absent.log 2>&1
	grep -q "^FAIL flat-func-ss: missing input tests/cases/flat/absent.spef" build/tests/flat/absent.log
	! FLAT_MODE=func CORNERS=ss $(FLAT_ENV) BLOCK_SPEF=tests/cases/flat/kva_attn_clock_only.spef FLAT_REPORTS=build/tests/flat/clock_only \
	    $(FLAT_TIMING) > build/tests/flat/clock_only.log 2>&1
	grep -q "^FAIL flat-func-ss-annotation: [1-9]" build/tests/flat/clock_only.log
	! FLAT_MODE=func CORNERS=ss $(FLAT_ENV) FLAT_SDC=tests/cases/flat/kva_engine.tight.sdc PENDING=/dev/null FLAT_REPORTS=build/tests/flat/tight \
	    $(FLAT_TIMING) > build/tests/flat/tight.log 2>&1
	grep -q "^FAIL flat-func-ss-setup: -" build/tests/flat/tight.log
	@echo "flat timing: failed on each bad input"

# Worst setup and hold path of each mode in each level's last sign-off run, as a table for its
# release record. The top's timer sessions take about 5 GB each.
WORST_PATHS_JOBS ?= 2
.PHONY: worst-paths worst-paths-cases
worst-paths:
	mkdir -p build/worst-paths
	for level in kva_attn kva_engine; do \
	    python3 scripts/worst_paths.py build/signoff/$$level --name $$level --work build/worst-paths \
	        --output build/worst-paths/$$level.rst --jobs $(WORST_PATHS_JOBS) || exit 1; \
	done

worst-paths-cases:
	mkdir -p build/tests
	! python3 scripts/worst_paths.py tests/cases/worst_paths --name kva_attn --work build/tests/worst_paths \
	    --output build/tests/worst_paths.rst > build/tests/worst_paths.txt
	grep -q "^FAIL kva_attn-worst-paths: .*tests/cases/worst_paths/timing/func/SS/setup.rpt has no whole path" \
	    build/tests/worst_paths.txt
	python3 scripts/worst_paths.py --name kva_engine --split tests/cases/worst_paths/unclocked_max_delay.rpt \
	    | grep -q "constraint max_delay launch_edge None start rst_n end res_tvalid slack 98.9$$"
	! python3 scripts/worst_paths.py --name kva_engine --split tests/cases/worst_paths/unclocked_clock.rpt \
	    > build/tests/worst_paths_unclocked.txt
	grep -q "^FAIL kva_engine-worst-paths: tests/cases/worst_paths/unclocked_clock.rpt has no whole path" \
	    build/tests/worst_paths_unclocked.txt
	! python3 scripts/worst_paths.py --name kva_engine --split tests/cases/worst_paths/launch_max_delay.rpt \
	    > build/tests/worst_paths_launch.txt
	grep -q "^FAIL kva_engine-worst-paths: tests/cases/worst_paths/launch_max_delay.rpt: max_delay outside" \
	    build/tests/worst_paths_launch.txt
	@echo "worst paths: failed on a cut-off report, an unclocked start under a clock edge and a max_delay at the launch"

# targets that the sign-off does not measure, on the routed levels, their clock reports and the sign-off's drop reports
TARGETS_STAGE = final
SIGNOFF_OUT = build/signoff
.PHONY: check-targets check-targets-cases check-targets-routed
check-targets:
	status=0; \
	python3 scripts/check_targets.py level kva_attn --def build/kva_attn/$(TARGETS_STAGE).def || status=1; \
	python3 scripts/check_targets.py level kva_engine --def build/kva_engine/$(TARGETS_STAGE).def || status=1; \
	python3 scripts/check_targets.py clocks kva_attn --def build/kva_attn/$(TARGETS_STAGE).def || status=1; \
	python3 scripts/check_targets.py clocks kva_engine --def build/kva_engine/$(TARGETS_STAGE).def || status=1; \
	python3 scripts/check_targets.py ir --partition $(SIGNOFF_OUT)/kva_attn/ir --top $(SIGNOFF_OUT)/kva_engine/ir || status=1; \
	exit $$status

# routed levels of CI's flow against the same targets
check-targets-routed:
	python3 scripts/check_targets.py level kva_attn --def build/kva_attn/route.def
	python3 scripts/check_targets.py level kva_engine --def build/kva_engine/route.def

# The target check must fail every check on its bad inputs.
check-targets-cases:
	mkdir -p build/tests
	! python3 scripts/check_targets.py --pending /dev/null level kva_attn --def tests/cases/targets/kva_attn_bad.def \
	    > build/tests/targets_bad.txt
	! python3 scripts/check_targets.py --pending /dev/null level kva_engine --def tests/cases/targets/kva_engine_bad.def \
	    --set BLOCK_LEFS=tests/cases/targets/kva_attn_outline.lef >> build/tests/targets_bad.txt
	! python3 scripts/check_targets.py --pending /dev/null ir --partition tests/cases/targets/ir_partition \
	    --top tests/cases/targets/ir_top >> build/tests/targets_bad.txt
	for check in kva_attn-targets-slvt kva_attn-targets-utilization kva_attn-targets-channels kva_attn-targets-pin_sides \
	    kva_attn-targets-orientations kva_engine-targets-slvt kva_engine-targets-channels kva_engine-targets-pin_sides \
	    kva_engine-targets-orientations kva_attn-targets-spares kva_engine-targets-spares targets-ir-VDD targets-ir-VSS; do \
	    grep -q "^FAIL $$check:" build/tests/targets_bad.txt || { echo "target check passed $$check on a bad input"; exit 1; }; \
	done
	! python3 scripts/check_targets.py --pending /dev/null level kva_attn --def tests/cases/targets/kva_attn_test_mux.def \
	    > build/tests/targets_test_mux.txt
	grep -q "^FAIL kva_attn-targets-test_mux: 2 of 44 " build/tests/targets_test_mux.txt
	grep -q "^  miss: u_code/ce_in 2 gates: enable_reg/QN" build/tests/targets_test_mux.txt
	grep -q "^  miss: u_code/addr_in\[1\] from net floating with no driver" build/tests/targets_test_mux.txt
	! python3 scripts/check_targets.py --pending /dev/null level kva_attn --def tests/cases/targets/kva_attn_spares.def \
	    > build/tests/targets_spares.txt
	grep -q "^FAIL kva_attn-targets-spares: 2 modules of 25 cells" build/tests/targets_spares.txt
	for miss in "spare_1 has 0 XOR2x1" "spare_1_nand2x1_2/B on near_q" "spare_1_dffasrhqnx1_10/CLK unconnected" "1 registers beyond 40 um"; do \
	    grep -q "^  miss: $$miss" build/tests/targets_spares.txt || { echo "target check missed: $$miss"; exit 1; }; \
	done
	! python3 scripts/check_targets.py --pending /dev/null clocks kva_attn --def tests/cases/targets/kva_attn_clocks.def \
	    --reports tests/cases/targets/clocks_bad > build/tests/targets_clocks.txt
	for check in gating memory_gates gated_skew; do \
	    grep -q "^FAIL kva_attn-targets-$$check:" build/tests/targets_clocks.txt || { echo "target check passed $$check on a bad input"; exit 1; }; \
	done
	for miss in "u_code2/clk behind no clock gate" "u_code0/clk has 3 buffers" "u_code1/clk is 12.0 um" "u_accumulator_gate.u_cell clocks 2"; do \
	    grep -q "^  miss: $$miss" build/tests/targets_clocks.txt || { echo "target check missed: $$miss"; exit 1; }; \
	done
	! python3 scripts/check_targets.py --pending /dev/null clocks kva_attn --def tests/cases/targets/kva_attn_clocks.def \
	    --reports tests/cases/targets/absent > build/tests/targets_clocks_absent.txt
	grep -q "^FAIL kva_attn-targets-gating: no clock report" build/tests/targets_clocks_absent.txt
	! python3 scripts/check_targets.py --pending /dev/null clocks kva_engine --def tests/cases/targets/kva_engine_clocks.def \
	    --reports tests/cases/targets/clocks_top_bad > build/tests/targets_clocks_top.txt
	grep -q "^FAIL kva_engine-targets-gated_skew: .* ff 40.4 ps" build/tests/targets_clocks_top.txt
	@echo "target check: every check failed on its bad input"

# Power and static drop in BIST and shift at both levels, each on its own workload, and the sum
# of both levels' drops in each mode. The top counts each partition at the partition's power in
# the same mode. These runs stay out of build/signoff, where the top's levels check looks for the
# partition's run.
MODE_POWER_OUT ?= build/mode-power
MODE_POWER_JOBS ?= 4
MODE_POWER_MODES = bist shift
.PHONY: mode-power mode-power-run mode-power-ir mode-power-cases
mode-power: kva_engine-final
	$(MAKE) mode-power-run

mode-power-run:
	mkdir -p $(MODE_POWER_OUT)
	status=0; \
	for mode in $(MODE_POWER_MODES); do \
	    signoff run signoff/kva_attn.$${mode}_power.toml --only power,ir -j $(MODE_POWER_JOBS) \
	        --out $(MODE_POWER_OUT)/kva_attn-$$mode || status=1; \
	    python3 scripts/partition_power.py $(MODE_POWER_OUT)/kva_attn-$$mode/report.json \
	        $(MODE_POWER_OUT)/kva_attn-$$mode.power.toml || { status=1; continue; }; \
	    signoff run signoff/kva_engine.$${mode}_power.toml -D partition_power=$(MODE_POWER_OUT)/kva_attn-$$mode.power.toml \
	        --only power,ir -j $(MODE_POWER_JOBS) --out $(MODE_POWER_OUT)/kva_engine-$$mode || status=1; \
	done; \
	$(MAKE) mode-power-ir || status=1; \
	exit $$status

mode-power-ir:
	status=0; \
	for mode in $(MODE_POWER_MODES); do \
	    echo "static drop of both levels in $$mode"; \
	    python3 scripts/check_targets.py ir --partition $(MODE_POWER_OUT)/kva_attn-$$mode/ir \
	        --top $(MODE_POWER_OUT)/kva_engine-$$mode/ir || status=1; \
	done; \
	exit $$status

# The partition's power must not pass from a run whose power check failed, or from no run.
mode-power-cases:
	mkdir -p build/tests/mode_power
	! python3 scripts/partition_power.py tests/cases/mode_power/kva_attn_no_power.json build/tests/mode_power/failed.toml \
	    > build/tests/mode_power/failed.txt 2>&1
	grep -q "^FAIL partition power: .* holds no passing power check of kva_attn" build/tests/mode_power/failed.txt
	! python3 scripts/partition_power.py tests/cases/mode_power/absent.json build/tests/mode_power/absent.toml \
	    > build/tests/mode_power/absent.txt 2>&1
	grep -q "^FAIL partition power: .*No such file" build/tests/mode_power/absent.txt
	test ! -e build/tests/mode_power/failed.toml
	@echo "partition power: refused each bad report"

# BIST map of the routed top: each macro's index, instance, cell and outline on the die
.PHONY: bist-map
bist-map: kva_engine-finish
	python3 scripts/bist_map.py build/kva_engine/final.def build/kva_attn/final.def doc/bist_map.rst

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

# hand-off views for chip integration
include handoff.mk
