# Setup and hold of the top with its partitions flat, one mode and one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(CORNERS)
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/kva_engine"}]
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/kva_attn"}]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "kva_engine"}]
set block [expr {[info exists ::env(BLOCKS)] && $::env(BLOCKS) ne "" ? $::env(BLOCKS) : "kva_attn"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$design.$mode.sdc"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_dir/final/$corner.spef"}]
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : "$block_dir/final/$corner.spef"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "$top_dir/reports"}]
set key flat-$mode-$corner
set start [clock seconds]
set failures {}

# inputs
# A missing input ends the session before anything is read.
foreach path [list $top_dir/final/final.v $block_dir/final/final.v $sdc $top_spef $block_spef] {
    if {![file readable $path]} {
        puts "FAIL $key: missing input $path"
        exit 1
    }
}

# libraries
# The partitions' timing views stay out, since their netlists are read instead.
set ::env(BLOCK_LIBS) ""
source [file join [file dirname [info script]] libraries.tcl]

# design and parasitics
set ::clock_tree_built 1
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_verilog $top_dir/final/final.v
read_verilog $block_dir/final/final.v
link_design -hier $design
read_sdc $sdc

# The top's constraints derate only its own memories, since the partitions stand there as
# timing views. Flat, the partitions' memories are cells too, and like every memory of the
# kit they have a typical view only, so they take the same 10% each way.
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

read_spef $top_spef
# Linking names each copy of the partition apart (kva_attn, kva_attn_u_attn1 and so on).
set partitions {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] && [string match $block* [get_property $inst ref_name]]} {
        read_spef -path [get_full_name $inst] $block_spef
        lappend partitions [get_full_name $inst]
    }
}
set_propagated_clock [all_clocks]

# annotation
# A driver whose net has no load has no wire, so the extraction leaves it out (the unused carry
# and sum outputs of full adders). Only loaded nets must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} {
        lappend failures "$key-annotation: cannot find the unannotated driver $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
    }
}
lassign $counts -> unannotated -> partial
if {[llength $counts] != 4} {
    lappend failures "$key-annotation: cannot read the annotation report"
} elseif {[llength $loaded] || $partial} {
    lappend failures "$key-annotation: [llength $loaded] loaded nets without parasitics\
        [expr {[llength $loaded] ? "(such as [lindex $loaded 0]) " : ""}]and $partial partially annotated"
}

# slack by group
# Overall figures count endpoints. A boundary group counts the endpoints of paths through the
# partitions' pins of its prefix, one path each, whichever side captures them.
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc group_figures {through check} {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $delay -through $through \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set negative 0
    foreach path $paths {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { incr negative }
    }
    list [llength $paths] $worst $negative
}

set pending {}
if {[file readable $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
            lappend pending [lindex [split [string trim $line]] 0]
        }
    }
    close $channel
}

file mkdir $reports
set report [open $reports/flat.$mode.$corner.txt w]
proc say {text} {
    puts $::report $text
    puts $text
}
say "# flat timing of $design with [llength $partitions] partitions, mode $mode, corner $corner"
say "# inputs: $top_dir/final/final.v, $block_dir/final/final.v, $sdc, $top_spef, $block_spef"
say "# annotation: $unannotated drivers without parasitics, [llength $loaded] of them loaded;\
    $partial partially annotated"
say [format "%-12s %-6s %10s %10s %10s %10s" group check paths worst_ps negative tns_ps]

set results {}
foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set worst [sta::worst_slack_cmd $delay]
    set paths [sta::endpoint_count]
    set negative [sta::endpoint_violation_count $delay]
    set tns [sta::total_negative_slack_cmd $delay]
    say [format "%-12s %-6s %10d %10s %10d %10s" all $check $paths [ps $worst] $negative [ps $tns]]
    lappend results $key-$check $worst
}
# Test controls are grouped with the ports, and a group whose pins case analysis holds in this
# mode is reported as held, not timed.
set groups {bcast {bcast_*} fill {fill_*} step {step_*} acc {acc_*} bist {bist_*}
    scan {scan_in* scan_out*} test {scan_en test_mode} reset {rst}}

proc held {pins} {
    foreach pin $pins {
        with_output_to_variable text { report_constant $pin }
        set values [lmap line [split [string trim $text] \n] { lindex $line end }]
        if {![llength $values] || [llength [lsearch -all -not -regexp $values {^[01]$}]]} { return 0 }
    }
    return 1
}

proc group_pins {partitions patterns {filter ""}} {
    set names [concat {*}[lmap partition $partitions { lmap pattern $patterns { string cat $partition/$pattern } }]]
    if {$filter eq ""} { return [get_pins -quiet $names] }
    get_pins -quiet -filter $filter $names
}

set boundary {}
set held_groups {}
foreach {group patterns} $groups {
    set through [group_pins $partitions $patterns]
    if {![llength $through]} {
        lappend failures "$key-$group: no partition pin named [join $patterns {, }]"
        continue
    }
    if {[held $through]} {
        lappend held_groups $group
        continue
    }
    dict set boundary $group $through
    foreach check {setup hold} {
        lassign [group_figures $through $check] paths worst negative
        if {!$paths} {
            lappend failures "$key-$group-$check: no timed path through the [join $patterns {, }] pins"
            continue
        }
        say [format "%-12s %-6s %10d %10s %10d %10s" $group $check $paths [ps $worst] $negative -]
        lappend results $key-$group-$check $worst
    }
}

# port groups of each partition
# The worst setup path of each group and direction is split at the boundary into the launching
# side's time from its clock pin, the capturing side's logic, and the rest of the period. The net
# that crosses the boundary counts to the top, since the top routes it.
proc json_field {text key} {
    regexp "\"$key\": \"?(\[^\",\n\]*)" $text -> value
    return $value
}

# The path report's JSON is read with plain patterns, since the timer's Tcl has no JSON package.
# Names hold brackets but never quotes or braces.
proc split_path {partition through} {
    with_output_to_variable text { report_checks -path_delay max -through $through -format json }
    set clock_start [string first {"source_clock_path"} $text]
    set path_start [string first {"source_path"} $text]
    set path_end [string first {"target_clock"} $text]
    if {$path_start < 0 || $path_end < $path_start} { return {} }
    set launch_clock 0
    if {$clock_start >= 0} {
        set clock_points [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $text $clock_start $path_start]]
        if {[llength $clock_points]} { set launch_clock [lindex $clock_points end] }
    }
    set points {}
    foreach point [split [string range $text $path_start $path_end] "\}"] {
        if {[regexp {"instance": "([^"]*)"} $point -> instance] && [regexp {"arrival": ([-0-9.e+]+)} $point -> arrival]} {
            lappend points $instance $arrival
        }
    }
    set inside [string match $partition/* [lindex $points 0]]
    set crossing ""
    set previous ""
    foreach {instance arrival} $points {
        if {[string match $partition/* $instance] != $inside} {
            set crossing [expr {$inside ? $previous : $arrival}]
            break
        }
        set previous $arrival
    }
    if {$crossing eq ""} { return {} }
    set period [expr {[get_property [get_clocks [json_field $text target_clock]] period] * 1e-12}]
    set launch [expr {$crossing - $launch_clock}]
    set capture [expr {[json_field $text data_arrival_time] - $crossing}]
    set rest [expr {$period - [json_field $text slack] - $launch - $capture}]
    list $launch $capture $rest [json_field $text startpoint] [json_field $text endpoint]
}

set ports [open $reports/flat.$mode.$corner.ports.txt w]
puts $ports "# port groups of each partition, flat, mode $mode, corner $corner, in ps"
puts $ports "# launch: launching clock pin to the boundary, or clock edge with input delay from a port"
puts $ports "# capture: boundary to the capturing pin"
puts $ports "# rest: setup or output delay, uncertainty and clock skew"
puts $ports "# held: constant by case analysis in this mode"
puts $ports [format "%-8s %-6s %-4s %-6s %6s %8s %8s %8s %8s  %s" \
    partition group dir check paths worst launch capture rest "worst path"]
foreach partition $partitions {
    foreach {group patterns} $groups {
        set pins [group_pins [list $partition] $patterns]
        if {[held $pins]} {
            puts $ports [format "%-8s %-6s %-4s %-6s %6s %8s" $partition $group - - - held]
            continue
        }
        foreach direction {input output} {
            set through [group_pins [list $partition] $patterns "direction == $direction"]
            if {![llength $through]} continue
            set short [dict get {input in output out} $direction]
            foreach check {setup hold} {
                lassign [group_figures $through $check] paths worst
                if {!$paths} {
                    lappend failures "$key-$partition-$group-$short-$check: no timed path"
                    continue
                }
                set line [format "%-8s %-6s %-4s %-6s %6d %8s" $partition $group $short $check $paths [ps $worst]]
                if {$check eq "setup"} {
                    set parts [split_path $partition $through]
                    if {![llength $parts]} {
                        lappend failures "$key-$partition-$group-$short: the worst path does not cross the boundary"
                        continue
                    }
                    lassign $parts launch capture rest from to
                    append line [format " %8s %8s %8s  %s -> %s" [ps $launch] [ps $capture] [ps $rest] $from $to]
                }
                puts $ports $line
            }
        }
    }
}
close $ports
foreach group $held_groups {
    say "HELD $key-$group: [join [dict get $groups $group] {, }] constant by case analysis, not timed"
}

# verdict
foreach {name slack} $results {
    if {$slack >= 0} {
        say "PASS $name: [ps $slack] ps"
    } elseif {$name in $pending} {
        say "OPEN $name: [ps $slack] ps, listed in $pending_file"
    } else {
        lappend failures "$name: [ps $slack] ps, not listed in $pending_file"
    }
}
foreach failure $failures {
    say "FAIL $failure"
}

# worst paths, overall and by group
set paths_file [open $reports/flat.$mode.$corner.paths.txt w]
foreach {group through} [concat all {{}} $boundary] {
    foreach check {setup hold} {
        set options [list -path_delay [dict get {setup max hold min} $check] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1]
        if {$group ne "all"} { lappend options -through $through }
        with_output_to_variable paths { report_checks {*}$options }
        puts $paths_file "# $group $check\n$paths"
    }
}
close $paths_file

set peak ""
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $channel] -> peak
close $channel
say [format "# %d s, peak memory %.2f GB" [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
