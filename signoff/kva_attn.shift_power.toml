# kva_attn in scan shift: power and drop with every chain shifting at 100 MHz. The design
# description differs from the partition's only in its bench and clock, so this configuration
# repeats what the power and drop checks read of signoff/kva_attn.toml.
include = "signoff/kva_attn.limits.toml"
design = "designs/kva_attn.shift.json"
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

[power]
mode = "shift"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
