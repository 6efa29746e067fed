# Detailed route and antenna check
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/grt.odb

# the tool's own settings for layout
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(REPORTS_DIR)

detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# repair on the routed wires, by the tool's own command
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} { source $::env(ROUTED_REPAIR_HOOK) }

# antennas
# The kit has no diode cell, so violations are cured with metal bridges and a second route.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/route.antennas.txt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/route.antennas.txt]
}
puts "antennas: $antenna_violations nets over the rules after detailed route"

# violations that the router left
set channel [open $::env(REPORTS_DIR)/route.drc.rpt]
set drc [regexp -all {violation type:} [read $channel]]
close $channel
set extra_figures [dict create drc $drc antennas $antenna_violations]

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def

# routed timing
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set stage route
set parasitics extracted
source [file join [file dirname [info script]] report.tcl]
