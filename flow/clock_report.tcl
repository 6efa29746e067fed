# Clock skew and insertion delay of a routed level, or of the top with its partitions flat
# CLOCK_REPORT_SCOPE is "level" (the design in RESULTS_DIR alone, blocks by their timing views) or
# "flat" (the top's and the partition's routed netlists and parasitics read together). Arrivals
# are taken midway between the early and the late derated arrival, as the sign-off takes them.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
set scope $::env(CLOCK_REPORT_SCOPE)
source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(CORNERS)

# design and parasitics
set ::clock_tree_built 1
if {$scope eq "level"} {
    read_db $build/final.odb
    read_sdc $::env(SDC_FILE)
    read_spef $build/final/$corner.spef
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(ASAP7_USE_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $build/final/final.v
    read_verilog $::env(BLOCK_DIR)/final/final.v
    link_design -hier $::env(DESIGN_NAME)
    read_sdc $::env(SDC_FILE)
    read_spef $build/final/$corner.spef
    foreach inst [get_cells *] {
        if {[get_property $inst is_hierarchical]} {
            read_spef -path [get_full_name $inst] $::env(BLOCK_DIR)/final/$corner.spef
        }
    }
}
report_parasitic_annotation
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The latency of a clock pin, or of the clock pin of a register, in ps.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    expr {($early + $late) / 2.0}
}

# Count, least, mean, most and spread of a list of latencies.
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

proc owner {name} {
    expr {[regexp {^(u_attn\d+)/} $name -> partition] ? $partition : $::env(DESIGN_NAME)}
}

set report [open $::env(REPORTS_DIR)/clock.$scope.$corner.txt w]
proc say {text} {
    puts $::report $text
    puts $text
}
proc say_row {label values} {
    say [format "%-32s %7d %8.1f %8.1f %8.1f %8.1f" $label {*}$values]
}
say "# clock arrivals of $::env(DESIGN_NAME), $scope, corner $corner, in ps"
say [format "%-32s %7s %8s %8s %8s %8s" group sinks least mean most spread]

# clock gates and the sinks behind them
# A sink is gated when the output of a clock gate reaches its clock pin through buffers and
# inverters alone. For each memory clock pin we note its gate, the buffers between the two and
# their distance, since the plan puts each memory's gate beside the pin that it feeds.
proc passes_clock {master} {
    foreach prefix {BUF INV HB CKINVDC} {
        if {[string match $prefix* $master]} { return 1 }
    }
    return 0
}
proc walk_gated {net gate depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[passes_clock $master]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    walk_gated [$out getNet] $gate [expr {$depth + 1}]
                }
            }
        } else {
            dict set ::gated_by [string map {\\ ""} [$inst getName]] $gate
            if {[string match fake* $master]} {
                lappend ::memory_gates [list [$inst getName]/[[$iterm getMTerm] getName] $gate $depth $iterm]
            }
        }
    }
}
set gated_by {}
set memory_gates {}
set memory_gate_rows {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set out [[$inst findITerm GCLK] getNet]
    if {$out ne "NULL"} { walk_gated $out [$inst getName] 0 }
}
set dbu [$block getDbUnitsPerMicron]
foreach entry $memory_gates {
    lassign $entry pin gate depth iterm
    set box [[$block findInst $gate] getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
    lappend memory_gate_rows [format "memory clock pin %-40s gate %s, %d buffers between, %.1f um apart" $pin $gate $depth $distance]
}

# registers and memories by clock and by owner
# Clock gates are no registers here, and the memories' clock pins are listed apart, as are the
# blocks' clock pins at the level.
set arrival {}
set clock_of {}
set slews {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set groups {}
    set sharpest 0.0
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master in $::env(BLOCKS)} continue
        set time [latency $pin]
        if {$time eq ""} continue
        set group [owner [get_full_name $pin]]
        if {[string match fake* $master]} { set group "$group memories" }
        dict lappend groups $group $time
        if {$gates && ![string match fake* $master]} {
            set kind [expr {[dict exists $gated_by [get_full_name [get_cells -of_objects $pin]]] ? "gated" : "ungated"}]
            dict lappend groups "$group $kind registers" $time
        }
        dict set arrival [get_full_name [get_cells -of_objects $pin]] $time
        dict set clock_of [get_full_name [get_cells -of_objects $pin]] $clock_name
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $sharpest} { set sharpest $slew }
    }
    foreach group [lsort [dict keys $groups]] {
        say_row "$clock_name $group" [spread [dict get $groups $group]]
    }
    dict set slews $clock_name $sharpest
}
say [format "clock gates: %d, with %d sinks behind them, %d of them memory clock pins" $gates [dict size $gated_by] [llength $memory_gates]]
foreach row [lsort $memory_gate_rows] { say $row }
dict for {clock_name slew} $slews {
    say [format "%s: slowest edge at a register clock pin %.1f ps" $clock_name $slew]
}

# registers at the ports, against the mean of their clock
# The sign-off holds each of them within 5% of the period of the mean arrival of its clock.
set port_registers {}
set clock_ports [get_ports -quiet {clk ring_clk}]
foreach pin [get_fanout -from [delete_from_list [all_inputs] $clock_ports] -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set means {}
dict for {name time} $arrival {
    if {[owner $name] eq $::env(DESIGN_NAME)} { dict lappend means [dict get $clock_of $name] $time }
}
dict for {clock_name times} $means { dict set means $clock_name [lindex [spread $times] 2] }
set worst 0.0
set worst_name ""
foreach name [dict keys $port_registers] {
    if {![dict exists $arrival $name] || [owner $name] ne $::env(DESIGN_NAME)} continue
    set off [expr {abs([dict get $arrival $name] - [dict get $means [dict get $clock_of $name]])}]
    if {$off > $worst} {
        set worst $off
        set worst_name $name
    }
}
say [format "port registers: %d, farthest %.1f ps from the mean of their clock (%s)" \
    [dict size $port_registers] $worst $worst_name]

# partitions' clock pins, at the level
if {$scope eq "level"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
        set pin [get_pins [$inst getName]/clk]
        say [format "clock pin %-22s %8.1f" [$inst getName] [latency $pin]]
    }
}

# boundary paths, flat
# For each net between the top and a partition, the clock arrivals of the registers that launch
# and capture across it: top registers against the partition's, and back.
if {$scope eq "flat"} {
    set worst 0.0
    set worst_pair ""
    set pairs 0
    set gaps {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [owner [[$driver getInst] getName]]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[owner [[$iterm getInst] getName]] ne $source} { lappend sinks $iterm }
        }
        if {![llength $sinks]} continue
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set launches {}
        foreach pin [get_fanin -to $driver_pin -startpoints_only -flat] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $arrival $name]} { lappend launches $name }
        }
        foreach iterm $sinks {
            set sink_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            foreach pin [get_fanout -from $sink_pin -endpoints_only -flat] {
                set capture [get_full_name [get_cells -of_objects $pin]]
                if {![dict exists $arrival $capture]} continue
                foreach launch $launches {
                    set gap [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
                    lappend gaps $gap
                    incr pairs
                    if {abs($gap) > $worst} {
                        set worst [expr {abs($gap)}]
                        set worst_pair "$launch to $capture"
                    }
                }
            }
        }
    }
    if {$pairs} {
        lassign [spread $gaps] count low mean high
        say [format "boundary paths: %d register pairs, capture minus launch from %.1f to %.1f ps, mean %.1f" \
            $count $low $high $mean]
        say [format "boundary paths: largest gap %.1f ps, %s" $worst $worst_pair]
    } else {
        say "boundary paths: none found"
    }
}
close $report
