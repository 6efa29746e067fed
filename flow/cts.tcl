# Clock tree, repair against the built tree, and hold repair
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $build/place.odb

# the tool's own settings for layout
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock wires
# The platform estimates clock wires at 51 ohm/um, a thin layer's value, while the tree's long
# wires route on M5 at 19 ohm/um. Estimating them as M5 keeps the tree from being overbuilt.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# memory clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, which reaches them well
# before the registers that they talk to and costs hold buffers on every input. We take their
# clock pins off now and hang them on the register tree below. A memory whose clock pin hangs on
# a clock gate of its own has the gate's clock pin taken off instead.
proc memory_pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master getName] in $::env(MACROS)} { lappend pins $iterm }
    }
    return $pins
}
set memory_clocks {}
foreach port_name $::env(TREE_CLOCKS) {
    set clock_net [[$block findBTerm $port_name] getNet]
    foreach iterm [$clock_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master getName] in $::env(MACROS)} {
            lappend memory_clocks [list $iterm $clock_net]
            $iterm disconnect
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            if {$gated eq "NULL" || [llength [memory_pins_of $gated]] == 0} continue
            lappend memory_clocks [list $iterm $clock_net]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $memory_clocks] memory clock pins and memory clock gates taken off the tree"

source [file join [file dirname [info script]] $::env(CTS_TCL)]

# memory clock pins on the register tree
# Each pin gets a buffer of its own, driven from the net that feeds the nearest leaf buffer of
# its clock, so that it sits at the same depth as the registers beside it. A memory's clock gate
# moves beside the memory and hangs one level higher, and its gated clock gets the buffer.
proc clock_root_of {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFH)} [[[$load getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $inst]
}
set count 0
foreach entry $memory_clocks {
    lassign $entry iterm clock_net
    set inst [$iterm getInst]

    # A memory's gate moves beside the memory's clock pin, where its gated clock is short.
    if {![[$inst getMaster] isBlock]} {
        set pin [lindex [memory_pins_of [[$inst findITerm GCLK] getNet]] 0]
        set pin_box [$pin getBBox]
        $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf x y leaf_inst
        set parent [[$leaf_inst findITerm A] getNet]
        if {[clock_root_of $parent] ne $clock_net} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf_inst
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer of [$clock_net getName] for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set tap [[$best findITerm A] getNet]
    set loads [list $iterm]
    set feeder ""
    if {![[$inst getMaster] isBlock]} {
        # A gate and its buffer take two stages where the registers have one, so the gate hangs
        # a level higher, on the net that feeds the leaf's own driver where that is a buffer.
        set driver [$tap getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set tap [[[$driver getInst] findITerm A] getNet]
        }

        # The wire from that net to a gate beside its memory, hung on the balanced tree, made
        # every register below the net up to 16 ps late. The gate takes a buffer of its own
        # beside that net's driver instead, one level higher again, so the wire stays off the
        # register tree and the gate keeps its depth.
        set driver [$tap getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set feeder [$driver getInst]
            set tap [[$feeder findITerm A] getNet]
        }
        set loads [memory_pins_of [[$inst findITerm GCLK] getNet]]
    }
    $iterm connect $tap
    if {$feeder ne ""} {
        lassign [$feeder getLocation] feeder_x feeder_y
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [expr {$feeder_x / double($dbu)}] [expr {$feeder_y / double($dbu)}]] \
            -buffer_name memory_gate_feed_$count -net_name memory_gate_feed_net_$count
    }
    foreach load $loads {
        set box [$load getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell [[$best getMaster] getName] \
            -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
            -location [list $load_x $load_y] \
            -buffer_name memory_clock_buffer_$count -net_name memory_clock_net_$count
        incr count
    }
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# port budgets follow the tree
# The SDC is read again with the tree built, so that every port delay counts from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# setup and hold repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

set stage cts
source [file join [file dirname [info script]] report.tcl]
report_clock_skew > $reports/cts.skew.txt
report_clock_latency >> $reports/cts.skew.txt
write_db $build/cts.odb
write_def $build/cts.def
