# kva_engine functional constraints with 150 ps taken off every main clock path
source constraints/kva_engine.func.sdc

# The extra setup uncertainty acts on the main clock's paths as a period of 701 ps would.
set_clock_uncertainty -setup 175 [get_clocks clk]
