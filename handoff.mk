# Hand-off of the routed top to chip integration, and the picture of its merged GDS
HANDOFF_OUT = build/handoff
HANDOFF_TOP = build/kva_engine
HANDOFF_BLOCK = build/kva_attn
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func bist shift
HANDOFF_THREADS = 2
handoff_setting = $(shell MAKEFLAGS= $(MAKE) -s -f flow/flow.mk LEVEL=$(1) print-$(2))
handoff_source = $$([ $(1) = kva_engine ] && echo $(HANDOFF_TOP) || echo $(HANDOFF_BLOCK))

.PHONY: handoff handoff-run handoff-sdc check-abstract check-abstract-cases handoff-image

handoff: kva_engine-final
	$(MAKE) handoff-run

# The views are copied first and the rest is derived from the copies where it can be. The run
# fails if a routed level changes while it goes on, since the views would then mix two layouts.
handoff-run: NUM_CORES = $(HANDOFF_THREADS)
handoff-run:
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/logs
	touch $(HANDOFF_OUT)/logs/started
	for level in kva_engine kva_attn; do \
	    source=$(call handoff_source,$$level); \
	    mkdir -p $(HANDOFF_OUT)/$$level || exit 1; \
	    cp $$source/final.gds $(HANDOFF_OUT)/$$level/$$level.gds || exit 1; \
	    cp $$source/views/$$level.lef $(HANDOFF_OUT)/$$level/$$level.lef || exit 1; \
	    cp $$source/final/final.v $(HANDOFF_OUT)/$$level/$$level.v || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do \
	        cp $$source/views/$${level}_$$corner.lib $(HANDOFF_OUT)/$$level/ || exit 1; \
	        cp $$source/final/$$corner.spef $(HANDOFF_OUT)/$$level/$${level}_$$corner.spef || exit 1; \
	    done; \
	done
	$(MAKE) handoff-sdc
	python3 scripts/bist_map.py $(HANDOFF_TOP)/final.def $(HANDOFF_BLOCK)/final.def \
	    $(HANDOFF_OUT)/kva_engine/bist_map.rst
	python3 scripts/scan_map.py $(HANDOFF_OUT)/kva_engine/kva_engine.v \
	    --block kva_attn $(HANDOFF_OUT)/kva_attn/kva_attn.v --output $(HANDOFF_OUT)/kva_engine/scan_map.txt
	$(MAKE) check-abstract
	changed=$$(find $(foreach source,$(HANDOFF_TOP) $(HANDOFF_BLOCK),$(source)/final.* $(source)/final $(source)/views) \
	    -newer $(HANDOFF_OUT)/logs/started); \
	    [ -z "$$changed" ] || { echo "handoff: the layout changed during the run: $$changed"; exit 1; }
	python3 scripts/handoff_manifest.py $(HANDOFF_OUT) --source $(HANDOFF_TOP) --source $(HANDOFF_BLOCK) \
	    --previous runs/033-handoff.manifest

# Each level's constraints, one file a mode, written by the timer from the committed SDC on the
# routed database. Files written so stand alone, which the committed ones, sourcing the sign-off's
# helpers, do not.
handoff-sdc:
	for mode in $(HANDOFF_MODES); do \
	    DESIGN_NAME=kva_attn HANDOFF_SOURCE=$(HANDOFF_BLOCK) HANDOFF_MODE=$$mode CORNERS=ss BLOCK_LIBS= \
	    MACROS="$(call handoff_setting,kva_attn,MACROS)" \
	    ASAP7_USE_VT="$(call handoff_setting,kva_attn,ASAP7_USE_VT)" \
	    HANDOFF_SDC=$(HANDOFF_OUT)/kva_attn/kva_attn.$$mode.sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_OUT)/logs/sdc.kva_attn.$$mode.log 2>&1 || exit 1; \
	    DESIGN_NAME=kva_engine HANDOFF_SOURCE=$(HANDOFF_TOP) HANDOFF_MODE=$$mode CORNERS=ss \
	    BLOCK_LIBS="ss $(HANDOFF_OUT)/kva_attn/kva_attn_ss.lib" \
	    MACROS="$(call handoff_setting,kva_engine,MACROS)" \
	    ASAP7_USE_VT="$(call handoff_setting,kva_engine,ASAP7_USE_VT)" \
	    HANDOFF_SDC=$(HANDOFF_OUT)/kva_engine/kva_engine.$$mode.sdc \
	    $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_OUT)/logs/sdc.kva_engine.$$mode.log 2>&1 || exit 1; \
	done
	! grep -H "\[\(WARNING\|ERROR\)" $(HANDOFF_OUT)/logs/sdc.*.log
	for file in $(HANDOFF_OUT)/*/*.sdc; do \
	    grep -q "^create_clock" $$file || { echo "handoff: $$file has no clock"; exit 1; }; \
	    ! grep -q "^ *source" $$file || { echo "handoff: $$file sources another file"; exit 1; }; \
	done

# LEF and Liberty of each level against its layout and netlist
check-abstract:
	status=0; \
	for level in kva_engine kva_attn; do \
	    python3 scripts/check_abstract.py --name $$level --lef $(HANDOFF_OUT)/$$level/$$level.lef \
	        $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) $(HANDOFF_OUT)/$$level/$${level}_$(corner).lib) \
	        --def $(call handoff_source,$$level)/final.def --netlist $(HANDOFF_OUT)/$$level/$$level.v || status=1; \
	done; \
	exit $$status

# The abstract check must pass the cut-down views as they are and fail every check with the faults.
ABSTRACT_CASE = --pending /dev/null --name kva_engine --def tests/cases/handoff/kva_engine.def \
    --netlist tests/cases/handoff/kva_engine.v --liberty ss tests/cases/handoff/kva_engine_ss.lib
check-abstract-cases:
	mkdir -p build/tests
	python3 scripts/check_abstract.py $(ABSTRACT_CASE) --lef tests/cases/handoff/kva_engine.lef \
	    --liberty ff tests/cases/handoff/kva_engine_ff.lib > build/tests/abstract_good.txt
	! python3 scripts/check_abstract.py $(ABSTRACT_CASE) --lef tests/cases/handoff/kva_engine_bad.lef \
	    --liberty ff tests/cases/handoff/kva_engine_bad_ff.lib > build/tests/abstract_bad.txt
	! python3 scripts/check_abstract.py $(ABSTRACT_CASE) --lef tests/cases/handoff/absent.lef \
	    >> build/tests/abstract_bad.txt
	for check in inputs die pins directions buses shapes supplies area corners; do \
	    grep -q "^FAIL kva_engine-abstract-$$check:" build/tests/abstract_bad.txt \
	        || { echo "abstract check passed $$check on a bad input"; exit 1; }; \
	done
	! python3 scripts/check_abstract.py $(ABSTRACT_CASE) --lef tests/cases/handoff/kva_engine.lef \
	    --liberty ff tests/cases/handoff/kva_engine_cell_area_ff.lib > build/tests/abstract_area.txt
	grep -q "^FAIL kva_engine-abstract-area: ff Liberty gives 75,155.57 um2" build/tests/abstract_area.txt \
	    || { echo "abstract check passed a Liberty with the cell area"; exit 1; }
	@echo "abstract check: passed the good views and failed every check on the bad ones"

# Picture of the top for the README, from its merged GDS. The memories have no layout, so they are
# drawn from their LEF outlines. It is drawn large and reduced, which keeps thin wires visible.
HANDOFF_IMAGE = doc/images/kva_engine_gds.png
IMAGE_LEFS = $(foreach macro,$(call handoff_setting,kva_engine,MACROS) $(call handoff_setting,kva_attn,MACROS), \
    $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
handoff-image:
	mkdir -p $(HANDOFF_OUT)/logs
	$(or $(PYTHON_EXE),python3) flow/gds_image.py $(HANDOFF_TOP)/final.gds $(HANDOFF_OUT)/logs/kva_engine_gds.png \
	    --lefs $(IMAGE_LEFS)
	magick $(HANDOFF_OUT)/logs/kva_engine_gds.png -resize 800x -colors 32 -set comment \
	    "generated by flow/gds_image.py (make handoff-image) from the top's merged GDS at commit $$(git rev-parse --short HEAD)" \
	    $(HANDOFF_IMAGE)
