# Spare modules for metal-only fixes
# The core is cut into square tiles of SPARE_PITCH. Each tile that holds registers of the level
# gets one module, anchored at the register nearest the centre of that tile's registers; at a
# level with partitions, each partition also gets one at the top registers nearest its ports.
# Legal placement then moves the cells to free sites beside the anchor.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_count 0

# registers of the level
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
}
if {[llength $registers] == 0} { error "spares: no registers found" }

proc nearest_register {x y} {
    set best {}
    set best_distance {}
    foreach register $::registers {
        lassign $register register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    return $best
}

# One module: its cells side by side from the anchor, gate inputs on the module's low tie, the
# flop's set and reset on its high tie, the flop's clock on the level's clock net and every
# output open.
proc add_spare_module {x y} {
    global block spare_count
    set name spare_$spare_count
    incr spare_count
    set low [odb::dbNet_create $block ${name}_tie_low]
    set high [odb::dbNet_create $block ${name}_tie_high]
    set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
    set offset 0
    set gates {}
    set index 0
    foreach cell [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)] {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        set role [string tolower [lindex [split $cell _] 0]]
        set inst [odb::dbInst_create $block $master ${name}_${role}_$index]
        incr index
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$cell eq $::env(SPARE_TIE_LOW)} {
                $iterm connect $low
            } elseif {$cell eq $::env(SPARE_TIE_HIGH)} {
                $iterm connect $high
            } elseif {[$iterm isOutputSignal]} {
                continue
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin in {SETN RESETN}} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        if {[string match DFF* $cell]} continue
        lappend gates [$inst getName]
    }
    set_dont_touch [get_cells $gates]
    set_dont_touch [get_nets [list ${name}_tie_low ${name}_tie_high]]
}

# grid modules
set tiles 0
for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $pitch} {
    for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $pitch} {
        set sum_x 0
        set sum_y 0
        set inside 0
        foreach register $registers {
            lassign $register x y
            if {$x < $tile_x || $x >= $tile_x + $pitch || $y < $tile_y || $y >= $tile_y + $pitch} continue
            incr sum_x $x
            incr sum_y $y
            incr inside
        }
        if {$inside == 0} continue
        incr tiles
        add_spare_module {*}[nearest_register [expr {$sum_x / $inside}] [expr {$sum_y / $inside}]]
    }
}
puts "spares: $spare_count modules in $tiles tiles of $::env(SPARE_PITCH) um"

# modules at the partitions' ports
# A partition's functional pins share one corner of it, so the median of its connected signal
# pins, less clock and scan, lies among them.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::env(MACROS)} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[string match scan_* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "clk"} continue
        set pin_box [$iterm getBBox]
        lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    if {[llength $xs] == 0} { error "spares: no connected pins on [$inst getName]" }
    set middle [expr {[llength $xs] / 2}]
    set port_x [lindex [lsort -integer $xs] $middle]
    set port_y [lindex [lsort -integer $ys] $middle]
    add_spare_module {*}[nearest_register $port_x $port_y]
    puts "spares: module spare_[expr {$spare_count - 1}] at the ports of [$inst getName]"
}
puts "spares: $spare_count modules of [llength $::env(SPARE_CELLS)] cells and two ties each"

detailed_placement
