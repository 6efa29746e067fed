# kva_engine: the four partitions around the spine, the basis and query memories at its centre,
# the page tables at its south end
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin_x $::env(DIE_MARGIN_X)
set margin_y $::env(DIE_MARGIN_Y)
set keepout $::env(MACRO_KEEPOUT)

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# partitions
# Partition N is top chain group N and takes its corner in the order NW, SW, NE, SE; each is
# turned so that its spine-side edge and inner corner face the die centre.
set partitions [instances_of kva_attn]
if {[llength $partitions] != 4} {
    error "floorplan: [llength $partitions] partitions found, 4 planned"
}
lassign [macro_size [lindex $partitions 0]] partition_width partition_height
set corners [list \
    [list $margin_x [expr {$die_height - $margin_y - $partition_height}] R0] \
    [list $margin_x $margin_y MX] \
    [list [expr {$die_width - $margin_x - $partition_width}] [expr {$die_height - $margin_y - $partition_height}] MY] \
    [list [expr {$die_width - $margin_x - $partition_width}] $margin_y R180]]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Each partition then moves toward the die centre, a database unit at a time, until every one of
# its pins lies on a routing track of the top: a pin between tracks has no access from outside
# (DRT-0073). Moving inward only narrows the channel and the spine and widens the margins.
proc track_set {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks {}
    foreach coordinate [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set tracks $coordinate 1
    }
    return $tracks
}

proc pin_centres {master orientation direction} {
    set width [$master getWidth]
    set height [$master getHeight]
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$orientation in {MY R180}} { set x [expr {$width - $x}] }
                if {$orientation in {MX R180}} { set y [expr {$height - $y}] }
                lappend centres [list [$layer getName] [expr {$direction eq "HORIZONTAL" ? $y : $x}]]
            }
        }
    }
    return $centres
}

proc on_tracks {master orientation origin step direction} {
    set centres [pin_centres $master $orientation $direction]
    set grids {}
    foreach centre $centres {
        set layer [lindex $centre 0]
        if {![dict exists $grids $layer]} { dict set grids $layer [track_set $layer $direction] }
    }
    for {set moved 0} {$moved < 1000} {incr moved} {
        set fits 1
        foreach centre $centres {
            lassign $centre layer offset
            if {![dict exists [dict get $grids $layer] [expr {$origin + $offset}]]} {
                set fits 0
                break
            }
        }
        if {$fits} { return $origin }
        incr origin $step
    }
    error "floorplan: no place within 1 um puts every pin of [$master getName] in $orientation on a track"
}

set spine_left 0
set spine_right $die_width
foreach name $partitions corner $corners {
    lassign $corner x y orientation
    set master [[$block findInst $name] getMaster]
    set x [on_tracks $master $orientation [expr {round($x * $dbu)}] [expr {$x < $centre_x ? 1 : -1}] VERTICAL]
    set y [on_tracks $master $orientation [expr {round($y * $dbu)}] [expr {$y < $centre_y ? 1 : -1}] HORIZONTAL]
    place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orientation -exact
    set box [[$block findInst $name] getBBox]
    if {$x < $centre_x * $dbu} {
        set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
    }
}

# channel arms
# Soft blockages keep global placement out of the channel's two arms, which carry the results
# east and the ring, scan and BIST status west. Logic placed there by its pull to the pins had
# overflowed the arms' few tracks; repair may still put buffers in them.
set channel_bottom 0
set channel_top [$die yMax]
set outer_left [$die xMax]
set outer_right 0
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    if {[$box yMin] / double($dbu) < $centre_y} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    } else {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    }
    set outer_left [expr {min($outer_left, [$box xMin])}]
    set outer_right [expr {max($outer_right, [$box xMax])}]
}
foreach {left right} [list $outer_left [expr {round($spine_left * $dbu)}] [expr {round($spine_right * $dbu)}] $outer_right] {
    [odb::dbBlockage_create $block $left $channel_bottom $right $channel_top] setSoft
}

# basis memories at the die centre
# They stand near the spine's edges, MY on the west and R0 on the east, so that their pins face
# the column between them, which holds the query memory, the capture registers and the broadcast
# sequencer. The broadcast then reaches the four inner corners over equal distances. Each leaves
# a corridor of BASIS_CORRIDOR um to the partitions, since it covers a mouth of the channel up to
# M4: there the channel's wires turn to spread out before they cross the memory on M6.
lassign [instances_of fakeram_256x128] basis_west basis_east
lassign [macro_size $basis_west] basis_width basis_height
set y [expr {floor(($centre_y - $basis_height / 2) / 0.27) * 0.27}]
set corridor $::env(BASIS_CORRIDOR)
place_macro -macro_name $basis_west -location [list [expr {$spine_left + $corridor}] $y] -orientation MY
place_macro -macro_name $basis_east -location [list [expr {$spine_right - $corridor - $basis_width}] $y] -orientation R0

# query memory in the column
set query {}
set page_tables {}
foreach name [instances_of fakeram7_256x32] {
    if {[string match *query* $name]} { lappend query $name } else { lappend page_tables $name }
}
if {[llength $query] != 1 || [llength $page_tables] != 2} {
    error "floorplan: expected one query memory and two page tables among the fakeram7_256x32"
}
lassign [macro_size $query] query_width query_height
if {$spine_right - $spine_left - 2 * ($basis_width + 2 * $keepout) < $query_width + 4 * $keepout} {
    error "floorplan: the spine of [expr {$spine_right - $spine_left}] um has no room for the query memory between the basis memories"
}
set y [expr {floor(($centre_y - $query_height / 2) / 0.27) * 0.27}]
place_macro -macro_name $query -location [list [expr {$centre_x - $query_width / 2}] $y] -orientation R0

# page tables at the south end, pins facing the walker between them
lassign $page_tables table_west table_east
lassign [macro_size $table_west] table_width table_height
set y [expr {ceil($margin_y / 0.27) * 0.27}]
place_macro -macro_name $table_west -location [list [expr {$spine_left + $keepout}] $y] -orientation MY
place_macro -macro_name $table_east -location [list [expr {$spine_right - $keepout - $table_width}] $y] -orientation R0

# collar muxes
# Synthesis keeps each memory's collar mux whole, one AO21 a bit between the functional register
# and the macro pin. Setup repair at the clock tree stage remapped one of them into an AND2 and an
# OR2 (run 035), two gates at the pin, so their cells are held as synthesis left them.
set collar_cells 0
foreach inst [$block getInsts] {
    if {[string match {u_store.*_mux/_*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr collar_cells
    }
}
if {$collar_cells == 0} { error "floorplan: no collar mux cells under u_store" }
puts "floorplan: $collar_cells collar mux cells held"
