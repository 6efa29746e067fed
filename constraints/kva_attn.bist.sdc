# kva_attn, memory BIST
# BIST runs at the main clock with the functional clocks, budgets and test controls. The collar
# selects come from registers, so the functional mode already times every BIST path and this
# mode reads the same constraints.
source [file join [file dirname [info script]] kva_attn.func.sdc]
