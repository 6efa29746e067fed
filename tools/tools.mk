# Tools behind the flow's steps: gatesyn synthesizes, laypnr runs the layout stages' Tcl
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(NUM_CORES) -no_splash -exit
export LAYOUT_HOOK = tools/hooks/layout.tcl
export ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl

# Flat timing runs in laypnr's timer, which reads both levels flat in half a minute and 1.8 GB.
# openroad took 18 minutes and 7.7 GB for the same session, and after its hierarchical link
# 1,183 drivers had no parasitics and 1,426 only some, where laypnr finds only the 291 outputs
# that drive no load.
FLAT_TIMING = laypnr -threads 4 -no_splash -exit flow/flat_timing.tcl

# every outside tool that the flow and the checks call; a missing one stops the run
TOOLS_USED = gatesyn laypnr poppy eqcheck openroad signoff verilator python3
.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_USED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
