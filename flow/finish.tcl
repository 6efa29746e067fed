# Final database, DEF, netlist and parasitics, and the routed figures
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/fill.odb
set block [ord::get_db_block]
file mkdir $build/final

# database and netlist
# They are written ahead of extraction, which drops the router's patches. The netlist leaves
# out taps and fillers, which have no logic.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build/final/final.v

# parasitics
# The kit has one set of extraction rules, so every corner's SPEF holds the same values.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach corner $::env(VIEW_CORNERS) {
    write_spef $build/final/$corner.spef
}

# routed timing against the committed constraints, functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $corners {
    read_spef -corner $corner $build/final/$corner.spef
}
set stage final
set parasitics extracted
source [file join [file dirname [info script]] report.tcl]
report_clock_skew > $reports/final.skew.txt
report_clock_latency >> $reports/final.skew.txt
