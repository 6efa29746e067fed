# kva_engine, memory BIST
# BIST runs at the main clock with the functional clocks, budgets and test controls. The collar
# selects come from the controller's registers, so the functional mode already times every BIST
# path and this mode reads the same constraints.
source [file join [file dirname [info script]] kva_engine.func.sdc]
