# sunstone-kva: synthesis and layout of the partition and the top
include tools/tools.mk

NUM_CORES ?= 8
export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow

STAGES = synth floorplan pdn place

.PHONY: all $(addprefix kva_attn-,$(STAGES)) $(addprefix kva_engine-,$(STAGES))

all: kva_engine-place

# partition
$(addprefix kva_attn-,$(STAGES)): kva_attn-%:
	$(MAKE) -f flow/flow.mk LEVEL=kva_attn $*

# top
$(addprefix kva_engine-,$(STAGES)): kva_engine-%:
	$(MAKE) -f flow/flow.mk LEVEL=kva_engine $*
