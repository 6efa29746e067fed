# Global route, repair on its wires, and antenna check
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/cts.odb

# the tool's own settings for layout
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $::env(REPORTS_DIR)

# capacity
# Each pair is a layer and the share of its tracks that global routing leaves to detailed
# routing for pin access and vias.
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# first route
# Overflow is reported and kept, so that the congestion map and the timing can be read.
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -digits 1

# repair on global-route wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# final route
# A whole route after the repairs, so that its congestion report is its own: an incremental
# route leaves the first route's markers in the report (GRT-1279), which counted overflow that
# had gone. Detailed routing follows these guides.
file delete -force $::env(REPORTS_DIR)/grt.congestion.final.rpt
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/grt.congestion.final.rpt -verbose

# antennas
# The kit has no diode cell, so violations are cured with metal bridges alone.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/grt.antennas.txt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/grt.antennas.txt]
}
puts "antennas: $antenna_violations nets over the rules after global route"

# overflow, as the tracks over capacity summed over the congestion report's gcell edges
# The router writes the report only for a route that ends with congestion markers, so after the
# route above has returned, no report means no overflow.
set overflow 0
if {[file exists $::env(REPORTS_DIR)/grt.congestion.final.rpt]} {
    set channel [open $::env(REPORTS_DIR)/grt.congestion.final.rpt]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
        incr overflow $tracks
    }
    close $channel
} else {
    puts "overflow: the final route stored no congestion markers"
}
set extra_figures [dict create overflow $overflow antennas $antenna_violations]

estimate_parasitics -global_routing
set stage grt
set parasitics global_routing
source [file join [file dirname [info script]] report.tcl]
write_db $build/grt.odb
write_def $build/grt.def
