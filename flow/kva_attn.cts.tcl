# kva_attn clock tree: one tree from the clock pin at the inner corner, through the clock gates
# Skew is bounded well inside the sign-off's 42 ps window on port registers (5% of the period),
# since the top balances its tree to this one's mean insertion delay.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -buf_list $::env(CTS_BUFFERS)
