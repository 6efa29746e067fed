# kva_attn macros along the outer edges, pins facing the logic
# The partition's own frame has the spine to the east and the channel to the south (u_attn0), so
# the outer edges are west and north. Every macro is mirrored (MY) to put its pin edge, which is
# on the left in R0, to the east.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set keepout $::env(MACRO_KEEPOUT)
set channel $::env(MACRO_CHANNEL)

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# coefficients at the south-west corner
# The key expansion runs from the spine-side registers at the inner corner west to this macro.
set coefficient [instances_of fakeram7_64x256]
place_macro -macro_name $coefficient -location [list $core_left $core_bottom] -orientation MY
set coefficient_top [expr {$core_bottom + [[$db findMaster fakeram7_64x256] getHeight] / double($dbu)}]

# codes and accumulators along the north edge
# Each macro is followed by a channel for its pins and their hold buffers; the value unit sits
# below the row.
set row [concat [instances_of fakeram7_256x34] [instances_of fakeregfile_32x46]]
set x $core_left
foreach name $row {
    set master [[$block findInst $name] getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {floor(($core_top - $macro_height) / 0.27) * 0.27}]
    if {$y - $keepout < $coefficient_top + $keepout} {
        error "floorplan: $name overlaps the coefficient macro's keep-out; the core is too low"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set x [expr {ceil(($x + $macro_width + $channel) / 0.054) * 0.054}]
}
if {$x > $core_right} {
    error "floorplan: the north row of macros ends at $x, past the core's edge at $core_right"
}
