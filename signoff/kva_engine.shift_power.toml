# kva_engine in scan shift: power and drop with every chain shifting at 100 MHz. The design
# description differs from the top's only in its bench and clocks, so this configuration repeats
# what the power and drop checks read of signoff/kva_engine.toml, and takes the drop analysis
# sources from the power grid stage's own list, of which signoff/kva_engine.toml holds a copy.
# Each partition counts with the power of its own shift run (signoff/kva_attn.shift_power.toml).
include = ["signoff/kva_engine.limits.toml", "build/kva_engine/reports/bumps.toml", "$partition_power"]
design = "designs/kva_engine.shift.json"
patience = 4

[vars]
partition_power = "build/mode-power/kva_attn-shift.power.toml"

[files]
synth = "build/kva_engine/synth/netlist.v"
def = "build/kva_engine/final.def"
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

[power]
mode = "shift"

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
