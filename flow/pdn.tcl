# Power grid
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/floorplan.odb

source [file join [file dirname [info script]] $::env(PDN_TCL)]
pdngen
if {[info exists ::env(SUPPLY_PIN_LAYER)]} {
    source [file join [file dirname [info script]] supply_pins.tcl]
}
check_power_grid -net VDD
check_power_grid -net VSS

# bump sources of the top
if {[info exists ::env(BUMP_PITCH)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    file mkdir $::env(REPORTS_DIR)
    source [file join [file dirname [info script]] bumps.tcl]
}

write_db $build/pdn.odb
write_def $build/pdn.def
