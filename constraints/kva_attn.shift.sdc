# kva_attn, scan shift
set period 10000
set scan_share 0.40

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# Shift holds scan enable and test mode high, so only the chains and the ports are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kva_attn.ports.sdc]
