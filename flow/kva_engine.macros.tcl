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
foreach name $partitions corner $corners {
    lassign $corner x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set spine_left [expr {$margin_x + $partition_width}]
set spine_right [expr {$die_width - $margin_x - $partition_width}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# basis memories at the die centre
# They stand against the spine's edges, MY on the west and R0 on the east, so that their pins face
# the column between them, which holds the query memory, the capture registers and the broadcast
# sequencer. The broadcast then reaches the four inner corners over equal distances.
lassign [instances_of fakeram_256x128] basis_west basis_east
lassign [macro_size $basis_west] basis_width basis_height
set y [expr {floor(($centre_y - $basis_height / 2) / 0.27) * 0.27}]
place_macro -macro_name $basis_west -location [list [expr {$spine_left + $keepout}] $y] -orientation MY
place_macro -macro_name $basis_east -location [list [expr {$spine_right - $keepout - $basis_width}] $y] -orientation R0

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
