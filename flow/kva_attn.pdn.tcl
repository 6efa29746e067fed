# kva_attn power grid: rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 bars across the whole macro; the core's M5 straps pass over and drop vias.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x34} \
    -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
add_pdn_connect -grid memories -layers {M4 M5}

# accumulator register files
# Each draws about 8 mW through a 6 um wide outline, which one or two core straps fed at over 2%
# of drop. Straps of their own over two thirds of the outline took them to about 0.3% (run 012).
define_pdn_grid -name registers -voltage_domains CORE -macro -cells {fakeregfile_32x46} \
    -halo [lrepeat 4 $::env(MACRO_KEEPOUT)]
add_pdn_stripe -grid registers -layer M5 -width 0.216 -spacing 0.108 -pitch 0.648 -offset 0.2

# The generated V4 arrays on these straps fill the macros' 96 nm supply bars, an M4 width that the
# deck's M4.W.3 forbids (run 013). Pairs of the kit's fixed V4 via keep M4 at 24 nm.
add_pdn_connect -grid registers -layers {M4 M5} -fixed_vias {VIA45} -max_columns 2
add_pdn_connect -grid registers -layers {M5 M6}
