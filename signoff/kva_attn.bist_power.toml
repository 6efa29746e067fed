# kva_attn in memory BIST: power and drop on the partition bench's March C- run
include = "signoff/kva_attn.toml"

# The window holds the sweep alone, from the rise of bist_en to its fall (2,577 cycles), and
# leaves out the reset before BIST and the idle cycles after it.
[power]
mode = "bist"
workload = "+test=bist"
from_ns = 8.5
to_ns = 2202.0
