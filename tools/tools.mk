# Tools behind the flow's steps: gatesyn synthesizes, laypnr runs the layout stages' Tcl
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(NUM_CORES) -no_splash -exit
