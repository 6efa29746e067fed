# Tools behind the flow's steps: gatesyn synthesizes, laypnr runs the layout stages' Tcl
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(NUM_CORES) -no_splash -exit
export LAYOUT_HOOK = tools/hooks/layout.tcl
export ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl

# every outside tool that the flow and the checks call; a missing one stops the run
TOOLS_USED = gatesyn laypnr poppy eqcheck openroad signoff verilator python3
.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_USED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
