# Filler cells in every gap of the rows
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/route.odb

# Fillers go in after routing, since they hold nothing but the rails. Decap cells are left out,
# because their metal could break spacing to wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/fill.odb
write_def $build/fill.def
