# kva_attn, functional mode
set period 851
# The scan ports carry no data in functional use, since the test controller holds them while
# scan_en is low. A nominal 5% share keeps them timed without asking the chain ends that cross
# the die for the tester's 40%.
set scan_share 0.05

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# Scan and test mode are off in functional use. The BIST collars stay live, so every BIST path is
# timed here too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kva_attn.ports.sdc]
