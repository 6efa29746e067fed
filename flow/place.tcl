# Placement: global placement, scan stitching, repair and legal placement
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/pdn.odb
set block [ord::get_db_block]
read_sdc $::env(SDC_FILE)

# The flow leaves scan enable and test mode free, so shift paths get hold repair as well.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement

set stage place
source [file join [file dirname [info script]] report.tcl]
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
