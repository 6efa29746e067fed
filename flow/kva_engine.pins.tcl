# kva_engine pins: AXI, commands and clock south within the spine, results east and ring, scan and
# BIST status west, both around the channel's mouths
set south {}
set east {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(clk|rst_n|axi_|cmd_)} $name]} {
        lappend south $name
    } elseif {[string match res_* $name]} {
        lappend east $name
    } else {
        lappend west $name
    }
}

set low [expr {$centre_y - $::env(IO_MOUTH_SPAN) / 2}]
set high [expr {$centre_y + $::env(IO_MOUTH_SPAN) / 2}]
set_io_pin_constraint -pin_names $south -region bottom:$spine_left-$spine_right
set_io_pin_constraint -pin_names $east -region right:$low-$high
set_io_pin_constraint -pin_names $west -region left:$low-$high
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks
