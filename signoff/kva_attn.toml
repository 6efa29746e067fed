# kva_attn: the attention partition, hardened and placed four times in kva_engine
include = "signoff/kva_attn.limits.toml"
design = "designs/kva_attn.json"
patience = 3

[files]
synth = "build/kva_attn/synth/netlist.v"
def = "build/kva_attn/final.def"
gds = "build/kva_attn/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kva_attn.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kva_attn.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_attn.shift.sdc"]

# Port budgets of the partition. Every port is registered on both sides of the boundary, and
# the top's floorplan gives about 60 um of wire between the two registers; the plan, Sizes and
# margins, derives the 35% share.
[[timing.port]]
name = ["fill_*", "bcast_*", "step_*", "acc_*", "bist_*", "rst"]
modes = ["func", "bist"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["fill_*", "bcast_*", "step_*", "acc_*", "bist_*", "rst"]
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

# Scan ports carry no data in functional use and BIST (a nominal 5%), and the tester's 40% in shift.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0, 5]
output_pct = [0, 5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# The top's memories, for the bench, which runs the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Scan chains are stitched after placement; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# The partition's own bench checks m, l, the empty flag and every accumulator word, which the
# top's merge partly hides: a score's low bits, or a score that must flush to zero, change m
# but no result.
[[extra_bench]]
top = "kva_attn_tb"
files = ["tests/unit/attn/kva_attn_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=p0",
  "+test=p1",
  "+test=p2",
  "+test=p3",
  "+test=long",
  "+test=tiny",
  "+test=spread",
  "+test=flush",
  "+test=p1 +stalls +readout_delay=300",
  "+test=p3 +stalls +seed=2",
  "+test=spread +stalls +seed=3",
  "+test=tiny +stalls +seed=4",
]
