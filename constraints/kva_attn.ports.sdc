# kva_attn derates, drivers and port budgets, shared by every mode

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have typical views only, so their arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34 */fakeregfile_32x46}]

# drivers and loads
# The partition's timing views are written from these constraints with kva_abstract set, so that
# no view counts the driving buffer into its arcs.
if {![info exists ::kva_abstract] || !$::kva_abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_ports [get_ports {scan_* test_mode}]
set data_inputs [delete_from_list [all_inputs] [concat [get_ports clk] $test_ports]]
set data_outputs [delete_from_list [all_outputs] $test_ports]

# partition boundary
# Every port is registered on both sides of the boundary. The top's launch register gives about
# 50 ps of clock to output at SS and 60 um of wire with one repeater about 70 ps; with 5% derate
# and 25 ps of uncertainty that is about 150 ps, and the 35% share (298 ps at 851 ps) leaves
# 150 ps for skew between the two clock trees and for detours along the spine.
set_input_delay {*}$outside -max [expr {0.35 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.35 * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan, with the share of the mode
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
