# Floorplan: outline from the netlist, macros, pins, taps and the scan flop swap
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach view $::env(BLOCK_LEFS) {
    read_lef $view
}
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area to plan for
# Every DFFHQN becomes its SDFH twin below, and placement adds buffers and larger sizes, so the
# core is sized for the swapped cells times the growth that the last placement showed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFHx${size}_$suffix]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
set site_width 0.054
set row_height 0.27
if {[llength $::env(BLOCKS)]} {
    # The partitions stand in two rows around the spine with the channel between the rows. The
    # core reaches two rows past their outer edges, so that its snapping to the site grid leaves
    # them inside; the keep-outs cut those rows away again.
    set partition [$db findMaster [lindex $::env(BLOCKS) 0]]
    set partition_width [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    set die_height [expr {2 * $partition_height + $::env(CHANNEL_WIDTH) + 2 * $::env(DIE_MARGIN_Y)}]
    set die_width [expr {2 * $die_height}]
    set core [list [expr {$::env(DIE_MARGIN_X) - 2 * $row_height}] [expr {$::env(DIE_MARGIN_Y) - 2 * $row_height}] \
        [expr {$die_width - $::env(DIE_MARGIN_X) + 2 * $row_height}] [expr {$die_height - $::env(DIE_MARGIN_Y) + 2 * $row_height}]]
    set spine [expr {$die_width - 2 * $partition_width - 2 * $::env(DIE_MARGIN_X)}]
    set free [expr {($die_width - 2 * $::env(DIE_MARGIN_X)) * ($die_height - 2 * $::env(DIE_MARGIN_Y)) - 4 * $partition_width * $partition_height}]
    set own_macros [expr {$macro_area - 4 * $partition_width * $partition_height}]
    puts [format "floorplan: die %.3f x %.3f um, spine %.3f um wide; cells and macros fill %.1f%% of the spine and channel" \
        $die_width $die_height $spine [expr {100.0 * ($cell_area + $own_macros) / $free}]]
} else {
    # The core holds cells, taps and macros at the target utilization. Each row gets a tap in
    # every tap distance and an endcap at both ends.
    set aspect $::env(CORE_ASPECT_RATIO)
    set filled [expr {$cell_area * $::env(PLACE_GROWTH) + $macro_area}]
    set width [expr {sqrt($filled / ($::env(CORE_UTILIZATION) / 100.0) / $aspect)}]
    set tap_share [expr {0.108 * (1.0 / $::env(TAP_DISTANCE) + 2.0 / $width)}]
    set planned [expr {$filled / ($::env(CORE_UTILIZATION) / 100.0 - $tap_share)}]
    set width [expr {ceil(sqrt($planned / $aspect) / $site_width) * $site_width}]
    set height [expr {ceil($width * $aspect / $row_height) * $row_height}]
    set margin $::env(CORE_MARGIN)
    set die_width [expr {$width + 2 * $margin}]
    set die_height [expr {$height + 2 * $margin}]
    set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
    puts "floorplan: core $width x $height um for $cell_area um2 of cells and $macro_area um2 of macros"
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl

# track offsets
# The kit puts M4 tracks 12 nm and M6 tracks 16 nm off the die's edge. A partition that is
# mirrored about x at the top would then have either its M4 or its M6 pins between the top's
# tracks, so every level moves the tracks of TRACK_OFFSETS, keeping their pitches.
foreach {layer_name offset} $::env(TRACK_OFFSETS) {
    set grid [$block findTrackGrid [[$db getTech] findLayer $layer_name]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_pitch
    lassign [$grid getGridPatternY 0] y_origin y_count y_pitch
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer_name -x_offset [expr {($x_origin % $x_pitch) / double($dbu)}] -x_pitch [expr {$x_pitch / double($dbu)}] \
        -y_offset $offset -y_pitch [expr {$y_pitch / double($dbu)}]
}

# macros
source [file join [file dirname [info script]] $::env(MACRO_PLACEMENT_TCL)]

# keep-outs and taps
# Rows stop a keep-out away from every macro. The taps' own distance is well inside the 30 um
# that sign-off allows.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)

# pins
source [file join [file dirname [info script]] $::env(IO_CONSTRAINTS)]

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
