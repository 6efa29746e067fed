# kva_attn macros along the outer edges, pins facing the logic
# In the partition's own frame (u_attn0) the spine is east and the channel south, so the outer
# edges are west and north. A macro's pins are on its left edge in R0, so MY turns them east.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set keepout $::env(MACRO_KEEPOUT)
set channel $::env(MACRO_CHANNEL)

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

# west edge: coefficients at the south end, the accumulators stacked above
# The key expansion runs from the spine-side registers at the inner corner west to the
# coefficient macro; the value unit lies beside the accumulators.
set y $core_bottom
foreach name [concat [instances_of fakeram7_64x256] [instances_of fakeregfile_32x46]] {
    lassign [macro_size $name] macro_width macro_height
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    set y [expr {ceil(($y + $macro_height + $keepout) / 0.27) * 0.27}]
    set column_right [expr {$core_left + $macro_width}]
}
if {$y - $keepout > $core_top} {
    error "floorplan: the west column of macros reaches $y, over the core's top at $core_top"
}

# north edge: the codes as two facing pairs, MY then R0, each pair around one pin channel
# The row starts a channel east of the accumulators, whose pins face it.
set x [expr {ceil(($column_right + $channel) / 0.054) * 0.054}]
set turn MY
foreach name [instances_of fakeram7_256x34] {
    lassign [macro_size $name] macro_width macro_height
    set y [expr {floor(($core_top - $macro_height) / 0.27) * 0.27}]
    place_macro -macro_name $name -location [list $x $y] -orientation $turn
    set gap [expr {$turn eq "MY" ? $channel : 2 * $keepout}]
    set x [expr {ceil(($x + $macro_width + $gap) / 0.054) * 0.054}]
    set turn [expr {$turn eq "MY" ? "R0" : "MY"}]
}
if {$x > $core_right} {
    error "floorplan: the north row of macros ends at $x, past the core's edge at $core_right"
}
