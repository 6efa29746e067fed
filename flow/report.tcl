# Figures of a stage for the run table: slack at both corners, area, utilization, SLVT share
set reports $::env(REPORTS_DIR)
file mkdir $reports
# Placed stages estimate their wires here; later stages have set their own parasitics.
if {![info exists parasitics]} { set parasitics placement }
if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set filled 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set filled [expr {$filled + $area}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

set figures [dict create stage $stage \
    setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1] \
    setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.2f [expr {100.0 * $filled / $core_area}]] \
    slvt_pct [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]]
if {[info exists extra_figures]} { set figures [dict merge $figures $extra_figures] }
set channel [open $reports/$stage.figures w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel
puts "figures: $figures"

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
