# kva_engine: the top level, with four kva_attn partitions and the shared logic and memories
include = "signoff/kva_engine.limits.toml"
design = "designs/kva_engine.json"
patience = 4

[files]
synth = "build/kva_engine/synth/netlist.v"
def = "build/kva_engine/final.def"
gds = "build/kva_engine/final.gds"

# Drop analysis sources: three points on the rail's M9 strap under each bump's 16 um pad, with each
# rail's bumps 50 um apart along x and y and VSS half a pitch off VDD in y. The lists are written
# by flow/bumps.tcl in the power grid stage (build/kva_engine/reports/bumps.toml) and copied here;
# they change only with the die or the M9 straps.
[power]
sources.VDD = [
    ["M9", 8.596, 19.000], ["M9", 8.596, 25.000], ["M9", 8.596, 31.000],
    ["M9", 8.596, 69.000], ["M9", 8.596, 75.000], ["M9", 8.596, 81.000],
    ["M9", 8.596, 119.000], ["M9", 8.596, 125.000], ["M9", 8.596, 131.000],
    ["M9", 8.596, 169.000], ["M9", 8.596, 175.000], ["M9", 8.596, 181.000],
    ["M9", 8.596, 219.000], ["M9", 8.596, 225.000], ["M9", 8.596, 231.000],
    ["M9", 58.596, 19.000], ["M9", 58.596, 25.000], ["M9", 58.596, 31.000],
    ["M9", 58.596, 69.000], ["M9", 58.596, 75.000], ["M9", 58.596, 81.000],
    ["M9", 58.596, 119.000], ["M9", 58.596, 125.000], ["M9", 58.596, 131.000],
    ["M9", 58.596, 169.000], ["M9", 58.596, 175.000], ["M9", 58.596, 181.000],
    ["M9", 58.596, 219.000], ["M9", 58.596, 225.000], ["M9", 58.596, 231.000],
    ["M9", 108.596, 19.000], ["M9", 108.596, 25.000], ["M9", 108.596, 31.000],
    ["M9", 108.596, 69.000], ["M9", 108.596, 75.000], ["M9", 108.596, 81.000],
    ["M9", 108.596, 119.000], ["M9", 108.596, 125.000], ["M9", 108.596, 131.000],
    ["M9", 108.596, 169.000], ["M9", 108.596, 175.000], ["M9", 108.596, 181.000],
    ["M9", 108.596, 219.000], ["M9", 108.596, 225.000], ["M9", 108.596, 231.000],
    ["M9", 158.596, 19.000], ["M9", 158.596, 25.000], ["M9", 158.596, 31.000],
    ["M9", 158.596, 69.000], ["M9", 158.596, 75.000], ["M9", 158.596, 81.000],
    ["M9", 158.596, 119.000], ["M9", 158.596, 125.000], ["M9", 158.596, 131.000],
    ["M9", 158.596, 169.000], ["M9", 158.596, 175.000], ["M9", 158.596, 181.000],
    ["M9", 158.596, 219.000], ["M9", 158.596, 225.000], ["M9", 158.596, 231.000],
    ["M9", 208.596, 19.000], ["M9", 208.596, 25.000], ["M9", 208.596, 31.000],
    ["M9", 208.596, 69.000], ["M9", 208.596, 75.000], ["M9", 208.596, 81.000],
    ["M9", 208.596, 119.000], ["M9", 208.596, 125.000], ["M9", 208.596, 131.000],
    ["M9", 208.596, 169.000], ["M9", 208.596, 175.000], ["M9", 208.596, 181.000],
    ["M9", 208.596, 219.000], ["M9", 208.596, 225.000], ["M9", 208.596, 231.000],
    ["M9", 258.596, 19.000], ["M9", 258.596, 25.000], ["M9", 258.596, 31.000],
    ["M9", 258.596, 69.000], ["M9", 258.596, 75.000], ["M9", 258.596, 81.000],
    ["M9", 258.596, 119.000], ["M9", 258.596, 125.000], ["M9", 258.596, 131.000],
    ["M9", 258.596, 169.000], ["M9", 258.596, 175.000], ["M9", 258.596, 181.000],
    ["M9", 258.596, 219.000], ["M9", 258.596, 225.000], ["M9", 258.596, 231.000],
    ["M9", 308.596, 19.000], ["M9", 308.596, 25.000], ["M9", 308.596, 31.000],
    ["M9", 308.596, 69.000], ["M9", 308.596, 75.000], ["M9", 308.596, 81.000],
    ["M9", 308.596, 119.000], ["M9", 308.596, 125.000], ["M9", 308.596, 131.000],
    ["M9", 308.596, 169.000], ["M9", 308.596, 175.000], ["M9", 308.596, 181.000],
    ["M9", 308.596, 219.000], ["M9", 308.596, 225.000], ["M9", 308.596, 231.000],
    ["M9", 358.596, 19.000], ["M9", 358.596, 25.000], ["M9", 358.596, 31.000],
    ["M9", 358.596, 69.000], ["M9", 358.596, 75.000], ["M9", 358.596, 81.000],
    ["M9", 358.596, 119.000], ["M9", 358.596, 125.000], ["M9", 358.596, 131.000],
    ["M9", 358.596, 169.000], ["M9", 358.596, 175.000], ["M9", 358.596, 181.000],
    ["M9", 358.596, 219.000], ["M9", 358.596, 225.000], ["M9", 358.596, 231.000],
    ["M9", 408.596, 19.000], ["M9", 408.596, 25.000], ["M9", 408.596, 31.000],
    ["M9", 408.596, 69.000], ["M9", 408.596, 75.000], ["M9", 408.596, 81.000],
    ["M9", 408.596, 119.000], ["M9", 408.596, 125.000], ["M9", 408.596, 131.000],
    ["M9", 408.596, 169.000], ["M9", 408.596, 175.000], ["M9", 408.596, 181.000],
    ["M9", 408.596, 219.000], ["M9", 408.596, 225.000], ["M9", 408.596, 231.000],
    ["M9", 458.596, 19.000], ["M9", 458.596, 25.000], ["M9", 458.596, 31.000],
    ["M9", 458.596, 69.000], ["M9", 458.596, 75.000], ["M9", 458.596, 81.000],
    ["M9", 458.596, 119.000], ["M9", 458.596, 125.000], ["M9", 458.596, 131.000],
    ["M9", 458.596, 169.000], ["M9", 458.596, 175.000], ["M9", 458.596, 181.000],
    ["M9", 458.596, 219.000], ["M9", 458.596, 225.000], ["M9", 458.596, 231.000],
    ["M9", 508.596, 19.000], ["M9", 508.596, 25.000], ["M9", 508.596, 31.000],
    ["M9", 508.596, 69.000], ["M9", 508.596, 75.000], ["M9", 508.596, 81.000],
    ["M9", 508.596, 119.000], ["M9", 508.596, 125.000], ["M9", 508.596, 131.000],
    ["M9", 508.596, 169.000], ["M9", 508.596, 175.000], ["M9", 508.596, 181.000],
    ["M9", 508.596, 219.000], ["M9", 508.596, 225.000], ["M9", 508.596, 231.000],
]
sources.VSS = [
    ["M9", 5.996, 44.000], ["M9", 5.996, 50.000], ["M9", 5.996, 56.000],
    ["M9", 5.996, 94.000], ["M9", 5.996, 100.000], ["M9", 5.996, 106.000],
    ["M9", 5.996, 144.000], ["M9", 5.996, 150.000], ["M9", 5.996, 156.000],
    ["M9", 5.996, 194.000], ["M9", 5.996, 200.000], ["M9", 5.996, 206.000],
    ["M9", 5.996, 244.000], ["M9", 5.996, 250.000], ["M9", 5.996, 256.000],
    ["M9", 55.996, 44.000], ["M9", 55.996, 50.000], ["M9", 55.996, 56.000],
    ["M9", 55.996, 94.000], ["M9", 55.996, 100.000], ["M9", 55.996, 106.000],
    ["M9", 55.996, 144.000], ["M9", 55.996, 150.000], ["M9", 55.996, 156.000],
    ["M9", 55.996, 194.000], ["M9", 55.996, 200.000], ["M9", 55.996, 206.000],
    ["M9", 55.996, 244.000], ["M9", 55.996, 250.000], ["M9", 55.996, 256.000],
    ["M9", 105.996, 44.000], ["M9", 105.996, 50.000], ["M9", 105.996, 56.000],
    ["M9", 105.996, 94.000], ["M9", 105.996, 100.000], ["M9", 105.996, 106.000],
    ["M9", 105.996, 144.000], ["M9", 105.996, 150.000], ["M9", 105.996, 156.000],
    ["M9", 105.996, 194.000], ["M9", 105.996, 200.000], ["M9", 105.996, 206.000],
    ["M9", 105.996, 244.000], ["M9", 105.996, 250.000], ["M9", 105.996, 256.000],
    ["M9", 155.996, 44.000], ["M9", 155.996, 50.000], ["M9", 155.996, 56.000],
    ["M9", 155.996, 94.000], ["M9", 155.996, 100.000], ["M9", 155.996, 106.000],
    ["M9", 155.996, 144.000], ["M9", 155.996, 150.000], ["M9", 155.996, 156.000],
    ["M9", 155.996, 194.000], ["M9", 155.996, 200.000], ["M9", 155.996, 206.000],
    ["M9", 155.996, 244.000], ["M9", 155.996, 250.000], ["M9", 155.996, 256.000],
    ["M9", 205.996, 44.000], ["M9", 205.996, 50.000], ["M9", 205.996, 56.000],
    ["M9", 205.996, 94.000], ["M9", 205.996, 100.000], ["M9", 205.996, 106.000],
    ["M9", 205.996, 144.000], ["M9", 205.996, 150.000], ["M9", 205.996, 156.000],
    ["M9", 205.996, 194.000], ["M9", 205.996, 200.000], ["M9", 205.996, 206.000],
    ["M9", 205.996, 244.000], ["M9", 205.996, 250.000], ["M9", 205.996, 256.000],
    ["M9", 255.996, 44.000], ["M9", 255.996, 50.000], ["M9", 255.996, 56.000],
    ["M9", 255.996, 94.000], ["M9", 255.996, 100.000], ["M9", 255.996, 106.000],
    ["M9", 255.996, 144.000], ["M9", 255.996, 150.000], ["M9", 255.996, 156.000],
    ["M9", 255.996, 194.000], ["M9", 255.996, 200.000], ["M9", 255.996, 206.000],
    ["M9", 255.996, 244.000], ["M9", 255.996, 250.000], ["M9", 255.996, 256.000],
    ["M9", 305.996, 44.000], ["M9", 305.996, 50.000], ["M9", 305.996, 56.000],
    ["M9", 305.996, 94.000], ["M9", 305.996, 100.000], ["M9", 305.996, 106.000],
    ["M9", 305.996, 144.000], ["M9", 305.996, 150.000], ["M9", 305.996, 156.000],
    ["M9", 305.996, 194.000], ["M9", 305.996, 200.000], ["M9", 305.996, 206.000],
    ["M9", 305.996, 244.000], ["M9", 305.996, 250.000], ["M9", 305.996, 256.000],
    ["M9", 355.996, 44.000], ["M9", 355.996, 50.000], ["M9", 355.996, 56.000],
    ["M9", 355.996, 94.000], ["M9", 355.996, 100.000], ["M9", 355.996, 106.000],
    ["M9", 355.996, 144.000], ["M9", 355.996, 150.000], ["M9", 355.996, 156.000],
    ["M9", 355.996, 194.000], ["M9", 355.996, 200.000], ["M9", 355.996, 206.000],
    ["M9", 355.996, 244.000], ["M9", 355.996, 250.000], ["M9", 355.996, 256.000],
    ["M9", 405.996, 44.000], ["M9", 405.996, 50.000], ["M9", 405.996, 56.000],
    ["M9", 405.996, 94.000], ["M9", 405.996, 100.000], ["M9", 405.996, 106.000],
    ["M9", 405.996, 144.000], ["M9", 405.996, 150.000], ["M9", 405.996, 156.000],
    ["M9", 405.996, 194.000], ["M9", 405.996, 200.000], ["M9", 405.996, 206.000],
    ["M9", 405.996, 244.000], ["M9", 405.996, 250.000], ["M9", 405.996, 256.000],
    ["M9", 455.996, 44.000], ["M9", 455.996, 50.000], ["M9", 455.996, 56.000],
    ["M9", 455.996, 94.000], ["M9", 455.996, 100.000], ["M9", 455.996, 106.000],
    ["M9", 455.996, 144.000], ["M9", 455.996, 150.000], ["M9", 455.996, 156.000],
    ["M9", 455.996, 194.000], ["M9", 455.996, 200.000], ["M9", 455.996, 206.000],
    ["M9", 455.996, 244.000], ["M9", 455.996, 250.000], ["M9", 455.996, 256.000],
    ["M9", 505.996, 44.000], ["M9", 505.996, 50.000], ["M9", 505.996, 56.000],
    ["M9", 505.996, 94.000], ["M9", 505.996, 100.000], ["M9", 505.996, 106.000],
    ["M9", 505.996, 144.000], ["M9", 505.996, 150.000], ["M9", 505.996, 156.000],
    ["M9", 505.996, 194.000], ["M9", 505.996, 200.000], ["M9", 505.996, 206.000],
    ["M9", 505.996, 244.000], ["M9", 505.996, 250.000], ["M9", 505.996, 256.000],
]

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

# Every read is an INCR burst of full 64-byte beats, so ARSIZE and ARBURST are tied.
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "the read port issues only INCR bursts of 64-byte beats (ARSIZE 6, ARBURST 1), as the interface fixes them"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.bist_request", "u_ring_cdc.bist_acknowledge", "u_ring_cdc.u_config.request", "u_ring_cdc.u_config.acknowledge", "u_ring_cdc.u_report.request", "u_ring_cdc.u_report.acknowledge"]
reason = "request and acknowledge levels of the three handshakes between the ring node and the main domain, each into a two-stage kva_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.u_config.held_data", "u_ring_cdc.u_report.held_data", "u_ring_cdc.bist_refused_held"]
reason = "handshake data, held from before its request rises until its acknowledge returns, and taken only on the synchronised request or acknowledge"

# Resets: asynchronous assertion, release through the two-stage chains of kva_reset_sync. The ring
# end's chain also holds the main end's chain of the ring crossing, so that the main end leaves
# reset after the ring end.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_ring_cdc.u_ring_end_reset.release_chain[1]"]
to = ["u_reset_main.release_chain", "u_reset_ring.release_chain", "u_ring_cdc.u_main_end_reset.release_chain", "u_ring_cdc.u_ring_end_reset.release_chain", "u_ring_cdc.u_main_reset_ring.release_chain"]
modes = ["func", "bist"]
reason = "raw resets into the reset synchronizers' release chains"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "the test-mode bypass of the reset synchronizers (the domain reset follows the raw reset while test_mode is 1): synthesis folds its multiplexer into complex gates with the registered reset, so the netlist keeps a structural path, but test_mode is held at 0 in func and bist, where the equivalence proof with test_mode at 0 shows that only the registered reset reaches these registers"
