# Abstract of the partition for the top: its LEF and the timing view of one corner
# The view is written from constraints without the driving cell, which would otherwise count
# into every arc, and in a session with this corner alone, so that no other corner's
# clock-to-output leaks into it.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(CORNERS)
read_db $build/$::env(ABSTRACT_SOURCE).odb
set ::kva_abstract 1

# A routed source is timed on its propagated tree and extracted wires, a placed one on ideal
# clocks and estimates.
if {$::env(ABSTRACT_SOURCE) eq "final"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $build/final/$corner.spef
} else {
    read_sdc $::env(SDC_FILE)
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $build/views/$::env(DESIGN_NAME)_$corner.lib

# Footprint as the cell area
# The timer writes the area of the cells inside, but chip integration budgets area from the
# Liberty, so the cell group gets the die's width times height, as in the LEF SIZE.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set footprint [format %.4f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
set liberty $build/views/$::env(DESIGN_NAME)_$corner.lib
set handle [open $liberty]
set text [read $handle]
close $handle
set cell [string first "cell (\"$::env(DESIGN_NAME)\")" $text]
set area [regexp -start $cell -indices {\n(\s*)area\s*:\s*[^;\n]*;} $text match]
if {$cell < 0 || !$area} {
    error "$liberty: no area in cell $::env(DESIGN_NAME)"
}
set text [string replace $text {*}$match "\n    area : $footprint;"]
set handle [open $liberty w]
puts -nonewline $handle $text
close $handle
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN_NAME).lef
}
