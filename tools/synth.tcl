# gatesyn script for one level: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [BLACKBOXES]
lassign $argv top file_list sdc out_dir blackboxes
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# libraries at the slow corner
# The first file sets the units (ps, fF). Macros come last, since their views are in ns.
foreach vt $::env(SYNTH_USE_VT) {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# sources
set files {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
set rtl_options [list -top $top]
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files

# Synchronizers stay modules of their own, so that layout finds their flops and leaves them out of
# the scan chains.
set_keep_hierarchy kva_sync*

# A memory collar's BIST mux stays a module of its own, so that it maps to one gate after the
# functional register (the specification's limit on test muxing at a macro pin).
set_keep_hierarchy kva_collar_mux*

# Registers keep their RTL names and stay even when constant or equal, so that the sign-off's
# register-by-register check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# reports and netlist
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/netlist.v
