# kva_engine derates, drivers, port budgets, resets and crossings, shared by every mode

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have typical views only, so their arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads
# The top's hand-off timing views are written from these constraints with kva_abstract set, so
# that no view counts the driving buffer into its arcs.
if {![info exists ::kva_abstract] || !$::kva_abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

proc inputs_of {pattern} { get_ports -filter "direction == input" $pattern }
proc outputs_of {pattern} { get_ports -filter "direction == output" $pattern }

# AXI4 read port, to the adjacent NoC router
set_input_delay {*}$main_outside -max [expr {0.35 * $main_period}] [inputs_of axi_*]
set_input_delay {*}$main_outside -min 0 [inputs_of axi_*]
set_output_delay {*}$main_outside -max [expr {0.35 * $main_period}] [outputs_of axi_*]
set_output_delay {*}$main_outside -min 0 [outputs_of axi_*]

# commands, from the sequencer across the die
set_input_delay {*}$main_outside -max [expr {0.55 * $main_period}] [inputs_of cmd_*]
set_input_delay {*}$main_outside -min 0 [inputs_of cmd_*]
set_output_delay {*}$main_outside -max [expr {0.55 * $main_period}] [outputs_of cmd_*]
set_output_delay {*}$main_outside -min 0 [outputs_of cmd_*]

# results, to the neighbouring vector unit
set_input_delay {*}$main_outside -max [expr {0.45 * $main_period}] [inputs_of res_*]
set_input_delay {*}$main_outside -min 0 [inputs_of res_*]
set_output_delay {*}$main_outside -max [expr {0.45 * $main_period}] [outputs_of res_*]
set_output_delay {*}$main_outside -min 0 [outputs_of res_*]

# ring and BIST status, to the test controller
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [inputs_of ring_in_*]
set_input_delay {*}$ring_outside -min 0 [inputs_of ring_in_*]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [outputs_of {ring_out_* bist_*}]
set_output_delay {*}$ring_outside -min 0 [outputs_of {ring_out_* bist_*}]

# scan, to the test controller, with the share of the mode
# Chain 71 holds the ring domain's flops and shifts on ring_clk; the others shift on clk.
set ring_chain {scan_in[71] scan_out[71]}
set main_scan_in [delete_from_list [inputs_of scan_in*] [get_ports $ring_chain]]
set main_scan_out [delete_from_list [outputs_of scan_out*] [get_ports $ring_chain]]
set_input_delay {*}$main_outside -max [expr {$scan_share * $main_period}] $main_scan_in
set_input_delay {*}$main_outside -min 0 $main_scan_in
set_output_delay {*}$main_outside -max [expr {$scan_share * $main_period}] $main_scan_out
set_output_delay {*}$main_outside -min 0 $main_scan_out
set_input_delay {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[71]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[71]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[71]}]

# asynchronous resets
# Both resets assert without a clock, through the synchronizers' asynchronous clears, and we time
# those clear arcs. None has a hold check, since the release is synchronous to each domain.
set sta_preset_clear_arcs_enabled 1
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The asserted main synchronizer forces the valid and ready outputs low, which must happen
# within one main period so that no transfer completes on the next edge.
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_ports {axi_arvalid axi_rready cmd_tready res_tvalid}]

# Elsewhere an asserted reset only has to reach the synchronous resets of its registers while it
# is still held. Both resets are held low for at least four cycles of their own clock, so four
# main periods bound these paths.
set reset_bound [expr {4 * $main_period}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The ring node's outputs, which a reset forces low, are read by the test controller on ring_clk,
# so that path is bounded by one ring period less the 40% outside, as the other ring outputs are.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [outputs_of {ring_out_* bist_*}]

# crossings between clk and ring_clk
# Every crossing is a request and acknowledge handshake whose data stay stable while the request
# is up, so the data and request paths need only settle within one main period; they have no
# hold check, since the receiver samples them only after its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
