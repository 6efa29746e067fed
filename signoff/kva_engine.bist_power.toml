# kva_engine in memory BIST: power and drop on the bench's BIST run. Each partition counts with
# the power of its own BIST run (signoff/kva_attn.bist_power.toml), which
# scripts/partition_power.py writes into the file that partition_power names.
include = ["signoff/kva_engine.toml", "$partition_power"]

[vars]
partition_power = "build/mode-power/kva_attn-bist.power.toml"

# The window holds the March C- sweep alone, from the rise of bist_en to its fall (2,576 cycles),
# and leaves out the steps before and after it.
[power]
mode = "bist"
workload = "test=bist"
from_ns = 5589.8
to_ns = 7782.0
