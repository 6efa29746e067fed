# kva_attn pins: functional ports on the spine side near the inner corner, scan on the channel side
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set functional {}
set test {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(scan_|test_mode$)} $name]} {
        lappend test $name
    } else {
        lappend functional $name
    }
}

# The clock enters at the inner corner, where the top's tree branches to the partition.
place_pin -pin_name clk -layer M4 -location [list $die_width $::env(IO_CLOCK_OFFSET)] -force_to_die_boundary

set span [expr {$::env(IO_SPINE_SHARE) * $die_height}]
set_io_pin_constraint -pin_names $functional -region right:0-$span
set_io_pin_constraint -pin_names $test -region bottom:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
