# Constraints of one level and mode as the timer holds them on the routed database
set build $::env(HANDOFF_SOURCE)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/final.odb

# The port budgets count from the mean clock arrival on the extracted tree, as in the sign-off, so
# the parasitics are read ahead of the constraints.
set corner [lindex $corners 0]
read_spef $build/final/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).$::env(HANDOFF_MODE).sdc

write_sdc -digits 4 $::env(HANDOFF_SDC)
