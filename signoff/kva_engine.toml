# kva_engine: the top level, with four kva_attn partitions and the shared logic and memories
include = "signoff/kva_engine.limits.toml"
design = "designs/kva_engine.json"
patience = 4

[files]
synth = "build/kva_engine/synth/netlist.v"
def = "build/kva_engine/place.def"
gds = "build/kva_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kva_engine.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kva_engine.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_engine.shift.sdc"]

# Port budgets beyond the specification's locked ones: the scan ports carry no data in functional
# use and BIST, and the functional ports keep their shares in shift.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0, 5]
output_pct = [0, 5]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[macro]]
name = "kva_attn"
lef = "build/kva_attn/views/kva_attn.lef"
lib = { slow = "build/kva_attn/views/kva_attn_ss.lib", typical = "build/kva_attn/views/kva_attn_tt.lib", fast = "build/kva_attn/views/kva_attn_ff.lib" }
gds = "build/kva_attn/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
