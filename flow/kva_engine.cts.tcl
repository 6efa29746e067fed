# kva_engine clock trees: clk as a trunk from its south pin up the spine to the die centre, and one
# tree from there to the four partitions' clock pins and the top's registers; ring_clk has a tree
# of its own from its west pin
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# tap point
# The query memory stands on the die centre, so the tap goes just south of whatever macro covers
# the centre, where the spine's cells are.
set tap_x $centre_x
set tap_y $centre_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $tap_x && $tap_x <= [$box xMax] && [$box yMin] <= $tap_y && $tap_y <= [$box yMax]} {
        set tap_y [expr {[$box yMin] - round($::env(CLOCK_TAP_GAP) * $dbu)}]
    }
}

# trunk
# Buffers stand evenly on the line from the pin to the tap, the last at the tap, each driving the
# next on a wide, widely spaced wire. They are kept out of the tree builder's and the repairs'
# reach, so that the tree starts at the tap. Each new buffer goes in right after the one before,
# which keeps driving the tap's net.
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set length [expr {hypot($tap_x - $pin_x, $tap_y - $pin_y) / $dbu}]
set stages [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
create_ndr -name clock_trunk -width *2 -spacing *2
set net [[$block findBTerm clk] getNet]
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {($pin_x + ($tap_x - $pin_x) * $stage / double($stages)) / $dbu}]
    set y [expr {($pin_y + ($tap_y - $pin_y) * $stage / double($stages)) / $dbu}]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name clock_trunk -net_name clock_trunk_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk [$inst getName]
    set net [[$inst findITerm Y] getNet]
}
foreach name $trunk {
    assign_ndr -ndr clock_trunk -net [[[[$block findInst $name] findITerm A] getNet] getName]
}
set_dont_touch [get_cells $trunk]
puts "cts: clk trunk of $stages buffers over [format %.1f $length] um to the tap at\
    ([format %.2f [expr {$tap_x / double($dbu)}]], [format %.2f [expr {$tap_y / double($dbu)}]])"

# clock gates
# With its nets listed, the tree builder gives a net behind a clock gate no tree of its own, and
# a listed one a tree that it does not balance against the rest (run 020). The memories' gates are
# off the tree by now and hang on it beside their memories once it is built, so a gate still on a
# clock net here would clock registers from an unbalanced branch.
set tree_nets [list $net [[$block findBTerm ring_clk] getNet]]
foreach tree_net $tree_nets {
    foreach iterm [$tree_net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            error "cts: clock gate [[$iterm getInst] getName] on [$tree_net getName] feeds no memory, and the tree cannot balance its branch"
        }
    }
}

# trees
# The tree builder counts each partition's clock pin with the insertion delay of the partition's
# timing view, so the pins are reached early and the top's registers later by that delay.
clock_tree_synthesis -clk_nets [lmap tree_net $tree_nets { $tree_net getName }] \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -buf_list $::env(CTS_BUFFERS)
