# kva_attn pins: functional ports on the spine side near the inner corner, scan on the channel side
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

set broadcast {}
set functional {}
set test {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(scan_|test_mode$)} $name]} {
        lappend test $name
    } elseif {[string match bcast_* $name]} {
        lappend broadcast $name
    } else {
        lappend functional $name
    }
}

# clock and broadcast on M6 from the inner corner
# The top's basis macros stand against the first IO_CORNER_BAND um of this edge and block M4
# there, so the clock and the broadcast cross them on M6, the broadcast running on past the band.
# Sites under the partition's own M6 straps are skipped, since the grid is built after the pins,
# and every site is on an M6 track, two tracks apart. The first stands IO_CLOCK_OFFSET um from the
# corner, which leaves the channel's mouth to the wires that leave the channel.
set pitch 0.128
set strap_low [expr {$::env(CORE_MARGIN) + $::env(PDN_M6_OFFSET) - $pitch}]
set strap_span [expr {2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING) + 2 * $pitch}]
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]] getGridPatternY 0] track_origin track_count track_step
set y [expr {($track_origin + ceil(($::env(IO_CLOCK_OFFSET) * $dbu - $track_origin) / double($track_step)) * $track_step) / $dbu}]
foreach name [concat clk [lsort -dictionary $broadcast]] {
    while {fmod($y - $strap_low + 100 * $::env(PDN_STRAP_PITCH), $::env(PDN_STRAP_PITCH)) < $strap_span} {
        set y [expr {$y + $pitch}]
    }
    place_pin -pin_name $name -layer M6 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# other functional ports beyond the band, on M4; scan and test on the channel side
set band $::env(IO_CORNER_BAND)
set_io_pin_constraint -pin_names $functional -region right:$band-[expr {$band + $::env(IO_FUNCTIONAL_SPAN)}]
set_io_pin_constraint -pin_names $test -region bottom:*
place_pins -hor_layers M4 -ver_layers $::env(IO_PLACER_V) -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
