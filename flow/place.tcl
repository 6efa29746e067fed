# Placement: global placement, scan stitching, repair and legal placement
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/pdn.odb

# the tool's own settings for layout
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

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

# spare modules, after the stitch so that their flops stay off the chains
source [file join [file dirname [info script]] spares.tcl]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# threshold mix
# Repair takes SLVT wherever it gains. Past SLVT_LIMIT percent of the cells, the SLVT cells with
# the most setup slack go back to their LVT twins, which have the same footprint.
set cells 0
set slvt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { lappend slvt [$inst getName] }
}
set excess [expr {[llength $slvt] - int($cells * $::env(SLVT_LIMIT) / 100.0)}]
if {$excess > 0} {
    set ranked {}
    foreach name $slvt {
        set slacks [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            get_property $pin slack_max
        }]
        lappend ranked [list [tcl::mathfunc::min {*}$slacks] $name]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set name [lindex $entry 1]
        set twin [string range [[[$block findInst $name] getMaster] getName] 0 end-2]L
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    }
    puts "threshold mix: $excess of [llength $slvt] SLVT cells back to LVT, limit $::env(SLVT_LIMIT)% of $cells cells"
    estimate_parasitics -placement
}
detailed_placement
check_placement

set stage place
source [file join [file dirname [info script]] report.tcl]
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
