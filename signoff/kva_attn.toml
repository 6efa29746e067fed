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

# The top's memories, for the top's bench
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

# The top's bench runs the partition where it stands, in all four places, with the top's own
# error, reset, ring and BIST runs around it.
[[extra_bench]]
top = "kva_tb"
files = [
  "rtl/kva_bcast.sv",
  "rtl/kva_bf16_round.sv",
  "rtl/kva_bist_ctrl.sv",
  "rtl/kva_cdc_handshake.sv",
  "rtl/kva_cmd.sv",
  "rtl/kva_engine.sv",
  "rtl/kva_fetch.sv",
  "rtl/kva_fp32_recip.sv",
  "rtl/kva_merge.sv",
  "rtl/kva_reset_sync.sv",
  "rtl/kva_ring_cdc.sv",
  "rtl/kva_ring_node.sv",
  "rtl/kva_sram_basis.sv",
  "rtl/kva_sram_word.sv",
  "rtl/kva_store.sv",
  "rtl/kva_sync.sv",
  "rtl/kva_walker.sv",
  "tb/kva_tb_axi_slave.sv",
  "tb/kva_tb_cmd_source.sv",
  "tb/kva_tb_result_sink.sv",
  "tb/kva_tb_ring_host.sv",
  "tb/kva_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=lengths",
  "+test=long",
  "+test=ooo +seed=3",
  "+test=illegal",
  "+test=loads",
  "+test=reset_main",
  "+test=reset_ring",
  "+test=ring +sram_fault=u_st +fault_index=0,8,16,24,32-36",
  "+test=bist",
  "+test=bist_fault +sram_fault=u_value +fault_index=1-7,9-15,17-23,25-31",
  "+test=nan_start +sram_init_nan",
]
