# kva_engine power grid: rails and M5/M6 straps in the spine and channel, M7 straps that join the
# partitions' M6 pins, and an M8/M9 mesh fed at the bumps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
# Signals stop at M7, so the mesh takes the widest straps that M8 and M9 allow, 2 um, every eighth
# of a bump pitch a rail: about two thirds of both layers. The plan's IR drop section derives it.
set mesh_pitch [expr {$::env(BUMP_PITCH) / 8.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Over each partition the M7 straps lie on the partition's pin lattice (flow/supply_pins.tcl):
# VDD on its centre and VSS half a pitch off, every SUPPLY_PIN_PITCH um a rail, clear of the band
# along its spine-side edge. The straps are counted from the partition's left edge, which is its
# spine side when it is mirrored, so each pair of orientations has a grid of its own. The core's
# M7 straps stop at the partitions.
set pin_pitch $::env(SUPPLY_PIN_PITCH)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_width [expr {[[[ord::get_db] findMaster [lindex $::env(BLOCKS) 0]] getWidth] / double($dbu)}]
set lattice_low [expr {$::env(SUPPLY_PIN_LENGTH) / 2.0}]
set lattice_high [expr {$partition_width - max($::env(SUPPLY_PIN_LENGTH) / 2.0, $::env(SUPPLY_PIN_EDGE_GAP))}]
foreach {grid orientations} {partitions {R0 MX} partitions_mirrored {MY R180}} {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $::env(BLOCKS) -orient $orientations
    foreach {net shift} {VDD 0.0 VSS 0.5} {
        set first [expr {$partition_width / 2.0 + $shift * $pin_pitch}]
        while {$first - $pin_pitch >= $lattice_low} { set first [expr {$first - $pin_pitch}] }
        set count [expr {int(floor(($lattice_high - $first) / $pin_pitch + 1e-6)) + 1}]
        set last [expr {$first + ($count - 1) * $pin_pitch}]
        set offset [expr {$grid eq "partitions" ? $first : $partition_width - $last}]
        add_pdn_stripe -grid $grid -layer M7 -nets $net -width 0.544 -pitch $pin_pitch \
            -offset $offset -number_of_straps $count
    }
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.114 0.114}
}

# memories
# Their supply pins are M4 bars across the whole macro; the M5 straps pass over and drop vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) \
    -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
add_pdn_connect -grid macros -layers {M4 M5}
