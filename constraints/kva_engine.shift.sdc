# kva_engine, scan shift
set main_period 10000
set ring_period 10000
set crossing_bound 851
set scan_share 0.40

# clk
create_clock -name clk -period $main_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
# Shift holds scan enable and test mode high, so only the chains and the ports are timed, and the
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kva_engine.ports.sdc]
