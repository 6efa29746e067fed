# Scan chains stitched by location
# SCAN_CHAINS pairs each clock with its number of chains, and the chains are numbered in that
# order from SCAN_PORT_OFFSET. A clock's flops are cut into strips across the longer side of
# their spread, one strip a chain; each chain climbs one half of its strip and comes back down the
# other, so that both ends lie near the same edge. SDFH has only QN, so every link inverts.
set chain_index $::env(SCAN_PORT_OFFSET)
set stitched 0
foreach {clock_name chain_count} $::env(SCAN_CHAINS) {

    # flops of this clock
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == CLK"]
        if {[lsearch -exact [get_name [get_property $clock_pin clocks]] $clock_name] < 0} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set count [llength $flops]
    set per_chain [expr {($count + $chain_count - 1) / $chain_count}]
    # A chain over the limit is stitched all the same, so that placement and timing go on; the
    # floorplan check fails it.
    if {$per_chain > $::env(SCAN_CHAIN_LIMIT)} {
        puts "scan: $count flops of $clock_name need $per_chain a chain, over the limit of $::env(SCAN_CHAIN_LIMIT)"
    }

    # strips across the longer side
    set xs [lmap flop $flops { lindex $flop 0 }]
    set ys [lmap flop $flops { lindex $flop 1 }]
    set across [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set along [expr {1 - $across}]
    set flops [lsort -integer -index $across $flops]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -index $along [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index $along [lrange $strip $half end]]]

        # scan_in[n] to the first SI, each QN to the next SI, the last QN to scan_out[n]
        set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
        foreach flop $order {
            set inst [lindex $flop 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set output [$block findBTerm "scan_out\[$chain_index\]"]
        set tied [$output getNet]
        foreach iterm [$tied getITerms] {
            if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                error "scan: scan_out\[$chain_index\] is driven by logic, not by a tie cell"
            }
        }
        $output disconnect
        if {[llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
        $output connect $previous
        incr stitched [llength $order]
        incr chain_index
    }
    puts "scan: $count flops of $clock_name in $chain_count chains of up to $per_chain"
}
puts "scan: $stitched flops stitched"
