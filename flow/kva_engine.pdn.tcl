# kva_engine power grid: rails and M5/M6 straps in the spine and channel, M7 straps over the whole
# die that join the partitions' M6 pins, and an M8/M9 mesh fed at the bumps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
# Each rail has an M9 strap every half bump pitch, so every bump lands on one of its own.
set mesh_pitch [expr {$::env(BUMP_PITCH) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined at their M6 pins by the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BLOCKS)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories
# Their supply pins are M4 bars across the whole macro; the M5 straps pass over and drop vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) \
    -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
add_pdn_connect -grid macros -layers {M4 M5}
