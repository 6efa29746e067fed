# Supply pins of a hardened block: short M6 pin boxes on its straps where the top's M7 straps land
# The top lays its M7 straps over the block on a lattice centred on the block, VDD at the centre
# and every SUPPLY_PIN_PITCH um from it, VSS half a pitch off, which is the same in every
# orientation. The band of SUPPLY_PIN_EDGE_GAP um along the east edge, where the block's
# functional pins are, gets no pin, so that the top's M7 there stays free for the wires that run
# along that edge. The straps elsewhere stay plain wires, so both levels' drop analyses meet at
# the same points: the block's from these pins inward, the top's from its bumps to these pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SUPPLY_PIN_PITCH) * $dbu)}]
set length [expr {round($::env(SUPPLY_PIN_LENGTH) * $dbu)}]
set layer [[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

foreach {net_name shift kind} {VDD 0 POWER VSS 0.5 GROUND} {
    set net [$block findNet $net_name]
    foreach port [$net getBTerms] { odb::dbBTerm_destroy $port }
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType $kind
    $port setIoType INOUT
    $port setSpecial
    set pin [odb::dbBPin_create $port]

    # lattice positions inside the die
    set low [expr {[$die xMin] + $length / 2}]
    set high [expr {[$die xMax] - max($length / 2, round($::env(SUPPLY_PIN_EDGE_GAP) * $dbu))}]
    set first [expr {$centre + round($shift * $pitch)}]
    while {$first - $pitch >= $low} { incr first -$pitch }
    set count 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
            for {set x $first} {$x <= $high} {incr x $pitch} {
                if {$x - $length / 2 < [$shape xMin] || $x + $length / 2 > [$shape xMax]} continue
                odb::dbBox_create $pin $layer [expr {$x - $length / 2}] [$shape yMin] \
                    [expr {$x + $length / 2}] [$shape yMax]
                incr count
            }
        }
    }
    $pin setPlacementStatus FIRM
    if {$count == 0} { error "supply pins: no $::env(SUPPLY_PIN_LAYER) strap of $net_name takes a pin" }
    puts "supply pins: $count on $net_name"
}
