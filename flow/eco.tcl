# Metal-only change of a routed base layout with spare cells and ties
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_BASE)/final.odb

# the tool's own settings for layout
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
# The touched nets get guides no higher than ECO_TOP_LAYER, the highest layer that their base
# wiring already reaches, so that no further mask changes. The detailed router keeps every layer,
# since it checks the access to every pin, the ports on M5 to M7 among them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $build/final $build/eco $::env(REPORTS_DIR)

# spare modules
set modules [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
        dict lappend modules $module $inst
    }
}
if {[dict size $modules] == 0} { error "eco: no spare modules in the base" }
set instance_count [llength [$block getInsts]]

proc output_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc free_cells {module masters} {
    set picked {}
    foreach master $masters {
        set found {}
        foreach inst [dict get $::modules $module] {
            if {[$inst getMaster] ne [[ord::get_db] findMaster $master]} continue
            if {$inst in $picked || ![output_free $inst]} continue
            set found $inst
            break
        }
        if {$found eq {}} { return {} }
        lappend picked $found
    }
    return $picked
}

# the module nearest to a cell that still has the cells asked for
proc nearest_module {target masters} {
    lassign [$target getLocation] x y
    set best {}
    set best_distance {}
    dict for {module insts} $::modules {
        if {[llength $masters] && [free_cells $module $masters] eq {}} continue
        lassign [[lindex $insts 0] getLocation] module_x module_y
        set distance [expr {abs($module_x - $x) + abs($module_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $module
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "eco: no spare module has $masters free" }
    return [list $best [expr {double($best_distance) / $::dbu}]]
}

proc touch {net} {
    if {$net ne "NULL" && [$net getName] ni $::touched} { lappend ::touched [$net getName] }
}

# Spare cells and tie nets are dont_touch, so the guard is lifted for each edit alone.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set guards {}
    foreach object [concat $inst $net [expr {$old eq "NULL" ? {} : $old}]] {
        lappend guards $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach {object guard} $guards { $object setDoNotTouch $guard }
}

# a net named new:NAME is made as eco_NAME on its first use
proc edit_net {name} {
    if {[string match new:* $name]} {
        set name eco_[string range $name 4 end]
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
        return $net
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# distance from a spare cell to the nearest other cell on the nets of its edited pins
proc joined_distance {spare nets} {
    lassign [$spare getLocation] x y
    set best {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $spare || [string match spare_* [$other getName]]} continue
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq {} || $distance < $best} { set best $distance }
        }
    }
    if {$best eq {}} { return "-" }
    return [format %.3f [expr {double($best) / $::dbu}]]
}

# global routing data of the base, kept for the nets that the edits leave alone
global_route -start_incremental

# edits chosen against the new synthesis netlist
set touched {}
set changes {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set kind [lindex $line 0]
    if {$kind eq "spare"} {
        # a free cell of the module whose name carries the role, its pins onto the nets given
        lassign $line kind module role
        set spare {}
        foreach inst [dict get $modules $module] {
            if {[string match ${module}_${role}_* [$inst getName]] && [output_free $inst]} {
                set spare $inst
                break
            }
        }
        if {$spare eq {}} { error "eco: no free $role in $module" }
        set nets {}
        foreach assignment [lrange $line 3 end] {
            lassign [split $assignment =] pin name
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin [$spare getName]/$pin" }
            set net [edit_net $name]
            attach $iterm $net
            lappend nets $net
        }
        lappend changes [list spare [$spare getName] [lrange $line 3 end] $module [joined_distance $spare $nets]]
        continue
    }
    set target [$block findInst [lindex $line 1]]
    if {$target eq "NULL"} { error "eco: no instance [lindex $line 1]" }
    set iterm [$target findITerm [lindex $line 2]]
    if {$iterm eq "NULL"} { error "eco: no pin [lindex $line 1]/[lindex $line 2]" }
    set old [$iterm getNet]
    if {$kind eq "connect"} {
        set net [edit_net [lindex $line 3]]
        attach $iterm $net
        lappend changes [list connect [$target getName]/[lindex $line 2] [$old getName] [$net getName] - -]
    } elseif {$kind eq "tie"} {
        set side [expr {[lindex $line 3] ? "high" : "low"}]
        lassign [nearest_module $target {}] module distance
        set tie [$block findNet ${module}_tie_$side]
        if {$tie eq "NULL"} { error "eco: no net ${module}_tie_$side" }
        attach $iterm $tie
        lappend changes [list tie [$target getName]/[lindex $line 2] [$old getName] $module ${module}_tie_$side $distance]
    } elseif {$kind eq "gate"} {
        set other [$block findNet [lindex $line 3]]
        if {$other eq "NULL"} { error "eco: no net [lindex $line 3]" }
        set masters [lrange $line 4 end]
        lassign [nearest_module $target $masters] module distance
        set spares [free_cells $module $masters]
        # The other net goes to the first two-input spare, and each spare takes the one before.
        set driven $old
        set extra $other
        foreach spare $spares {
            set inputs {}
            foreach spare_iterm [$spare getITerms] {
                if {[$spare_iterm getSigType] in {POWER GROUND}} continue
                if {![$spare_iterm isOutputSignal]} { lappend inputs $spare_iterm }
            }
            set inputs [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $inputs]
            attach [lindex $inputs 0] $driven
            if {[llength $inputs] > 1 && $extra ne {}} {
                attach [lindex $inputs 1] $extra
                set extra {}
            }
            set output [odb::dbNet_create $block eco_[$spare getName]]
            foreach spare_iterm [$spare getITerms] {
                if {[$spare_iterm isOutputSignal]} { attach $spare_iterm $output }
            }
            touch $output
            set driven $output
        }
        attach $iterm $driven
        set names {}
        foreach spare $spares { lappend names [$spare getName] }
        lappend changes [list gate [$target getName]/[lindex $line 2] [$old getName] $module [join $names ,] $distance]
    } else {
        error "eco: unknown edit $line"
    }
}
close $channel
if {[llength [$block getInsts]] != $instance_count} { error "eco: the cell count changed" }

# wires of the touched nets only
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco.drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco.antennas.txt]
set channel [open $::env(REPORTS_DIR)/eco.drc.rpt]
set drc [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco: $drc router violations, $antenna_violations antenna nets"

# change list
set channel [open $build/eco/changes.txt w]
puts $channel "# tie or gate: pin old_net spare_module spares_or_tie distance_um; connect: pin old_net new_net; spare: cell pins module distance_um"
foreach change $changes { puts $channel $change }
puts $channel "# touched nets"
foreach name [lsort $touched] { puts $channel "net $name" }
close $channel

# database, netlist and parasitics, as the finish stage writes them
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build/final/final.v
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach corner $::env(VIEW_CORNERS) {
    write_spef $build/final/$corner.spef
}

# routed timing against the committed constraints, functional mode
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/final/$corner.spef
}
set stage final
set parasitics extracted
set extra_figures [dict create drc $drc antennas $antenna_violations]
source [file join [file dirname [info script]] report.tcl]
report_clock_skew > $reports/final.skew.txt
report_clock_latency >> $reports/final.skew.txt

# paths into and out of the spare flops that the edits use, at each corner
set edited_flops {}
foreach change $changes {
    if {[lindex $change 0] eq "spare" && [string match *dff* [lindex $change 1]]} { lappend edited_flops [lindex $change 1] }
}
if {[llength $edited_flops]} {
    set flop_inputs [get_pins -of_objects [get_cells $edited_flops] -filter "direction == input"]
    set flop_clocks [get_pins -of_objects [get_cells $edited_flops] -filter "name == CLK"]
    file delete -force $reports/eco.paths.txt
    foreach corner $corners {
        foreach delay {max min} {
            set channel [open $reports/eco.paths.txt a]
            puts $channel "== corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]: into and out of $edited_flops"
            close $channel
            report_checks -corner $corner -path_delay $delay -to $flop_inputs -group_path_count 20 -endpoint_path_count 1 \
                -format end -digits 1 >> $reports/eco.paths.txt
            report_checks -corner $corner -path_delay $delay -from $flop_clocks -group_path_count 20 -endpoint_path_count 1 \
                -format end -digits 1 >> $reports/eco.paths.txt
            report_checks -corner $corner -path_delay $delay -to $flop_inputs -digits 1 >> $reports/eco.paths.txt
            report_checks -corner $corner -path_delay $delay -from $flop_clocks -digits 1 >> $reports/eco.paths.txt
        }
    }
}
