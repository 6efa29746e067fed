# Scan flop swap: every DFFHQN outside the synchronizers takes its SDFH twin
# The flow's scan replacement crashes on this kit, and the database refuses a master swap between
# cells of different pin counts, so each flop is made again under its name. SE goes to scan_en at
# once; SI stays open until the chains are stitched by location after global placement.
# Synchronizers stay hierarchical in the netlist, so their instances are found by module name.
set channel [open $::env(NETLIST)]
set synchronizers {}
foreach {line name} [regexp -all -inline -line {^\s*kva_sync\S*\s+\\?(\S+)\s*\($} [read $channel]] {
    lappend synchronizers "$name/"
}
close $channel

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
    set name [$inst getName]
    set inside 0
    foreach prefix $synchronizers {
        if {[string first $prefix $name] == 0} { set inside 1 }
    }
    if {$inside} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
