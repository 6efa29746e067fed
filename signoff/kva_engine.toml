# kva_engine: the top level, with four kva_attn partitions and the shared logic and memories
include = "signoff/kva_engine.limits.toml"
design = "designs/kva_engine.json"
patience = 4

[files]
synth = "build/kva_engine/synth/netlist.v"
def = "build/kva_engine/final.def"
gds = "build/kva_engine/final.gds"

# Drop analysis sources: three points on each of the rail's M9 straps under each bump's 16 um pad, with each
# rail's bumps 50 um apart along x and y and VSS half a pitch off VDD in y. The lists are written
# by flow/bumps.tcl in the power grid stage (build/kva_engine/reports/bumps.toml) and copied here;
# they change only with the die or the M9 straps.
[power]
sources.VDD = [
    ["M9", 9.121, 19.000], ["M9", 9.121, 25.000], ["M9", 9.121, 31.000],
    ["M9", 15.371, 19.000], ["M9", 15.371, 25.000], ["M9", 15.371, 31.000],
    ["M9", 9.121, 69.000], ["M9", 9.121, 75.000], ["M9", 9.121, 81.000],
    ["M9", 15.371, 69.000], ["M9", 15.371, 75.000], ["M9", 15.371, 81.000],
    ["M9", 9.121, 119.000], ["M9", 9.121, 125.000], ["M9", 9.121, 131.000],
    ["M9", 15.371, 119.000], ["M9", 15.371, 125.000], ["M9", 15.371, 131.000],
    ["M9", 9.121, 169.000], ["M9", 9.121, 175.000], ["M9", 9.121, 181.000],
    ["M9", 15.371, 169.000], ["M9", 15.371, 175.000], ["M9", 15.371, 181.000],
    ["M9", 9.121, 219.000], ["M9", 9.121, 225.000], ["M9", 9.121, 231.000],
    ["M9", 15.371, 219.000], ["M9", 15.371, 225.000], ["M9", 15.371, 231.000],
    ["M9", 52.871, 19.000], ["M9", 52.871, 25.000], ["M9", 52.871, 31.000],
    ["M9", 59.121, 19.000], ["M9", 59.121, 25.000], ["M9", 59.121, 31.000],
    ["M9", 65.371, 19.000], ["M9", 65.371, 25.000], ["M9", 65.371, 31.000],
    ["M9", 52.871, 69.000], ["M9", 52.871, 75.000], ["M9", 52.871, 81.000],
    ["M9", 59.121, 69.000], ["M9", 59.121, 75.000], ["M9", 59.121, 81.000],
    ["M9", 65.371, 69.000], ["M9", 65.371, 75.000], ["M9", 65.371, 81.000],
    ["M9", 52.871, 119.000], ["M9", 52.871, 125.000], ["M9", 52.871, 131.000],
    ["M9", 59.121, 119.000], ["M9", 59.121, 125.000], ["M9", 59.121, 131.000],
    ["M9", 65.371, 119.000], ["M9", 65.371, 125.000], ["M9", 65.371, 131.000],
    ["M9", 52.871, 169.000], ["M9", 52.871, 175.000], ["M9", 52.871, 181.000],
    ["M9", 59.121, 169.000], ["M9", 59.121, 175.000], ["M9", 59.121, 181.000],
    ["M9", 65.371, 169.000], ["M9", 65.371, 175.000], ["M9", 65.371, 181.000],
    ["M9", 52.871, 219.000], ["M9", 52.871, 225.000], ["M9", 52.871, 231.000],
    ["M9", 59.121, 219.000], ["M9", 59.121, 225.000], ["M9", 59.121, 231.000],
    ["M9", 65.371, 219.000], ["M9", 65.371, 225.000], ["M9", 65.371, 231.000],
    ["M9", 102.871, 19.000], ["M9", 102.871, 25.000], ["M9", 102.871, 31.000],
    ["M9", 109.121, 19.000], ["M9", 109.121, 25.000], ["M9", 109.121, 31.000],
    ["M9", 115.371, 19.000], ["M9", 115.371, 25.000], ["M9", 115.371, 31.000],
    ["M9", 102.871, 69.000], ["M9", 102.871, 75.000], ["M9", 102.871, 81.000],
    ["M9", 109.121, 69.000], ["M9", 109.121, 75.000], ["M9", 109.121, 81.000],
    ["M9", 115.371, 69.000], ["M9", 115.371, 75.000], ["M9", 115.371, 81.000],
    ["M9", 102.871, 119.000], ["M9", 102.871, 125.000], ["M9", 102.871, 131.000],
    ["M9", 109.121, 119.000], ["M9", 109.121, 125.000], ["M9", 109.121, 131.000],
    ["M9", 115.371, 119.000], ["M9", 115.371, 125.000], ["M9", 115.371, 131.000],
    ["M9", 102.871, 169.000], ["M9", 102.871, 175.000], ["M9", 102.871, 181.000],
    ["M9", 109.121, 169.000], ["M9", 109.121, 175.000], ["M9", 109.121, 181.000],
    ["M9", 115.371, 169.000], ["M9", 115.371, 175.000], ["M9", 115.371, 181.000],
    ["M9", 102.871, 219.000], ["M9", 102.871, 225.000], ["M9", 102.871, 231.000],
    ["M9", 109.121, 219.000], ["M9", 109.121, 225.000], ["M9", 109.121, 231.000],
    ["M9", 115.371, 219.000], ["M9", 115.371, 225.000], ["M9", 115.371, 231.000],
    ["M9", 152.871, 19.000], ["M9", 152.871, 25.000], ["M9", 152.871, 31.000],
    ["M9", 159.121, 19.000], ["M9", 159.121, 25.000], ["M9", 159.121, 31.000],
    ["M9", 165.371, 19.000], ["M9", 165.371, 25.000], ["M9", 165.371, 31.000],
    ["M9", 152.871, 69.000], ["M9", 152.871, 75.000], ["M9", 152.871, 81.000],
    ["M9", 159.121, 69.000], ["M9", 159.121, 75.000], ["M9", 159.121, 81.000],
    ["M9", 165.371, 69.000], ["M9", 165.371, 75.000], ["M9", 165.371, 81.000],
    ["M9", 152.871, 119.000], ["M9", 152.871, 125.000], ["M9", 152.871, 131.000],
    ["M9", 159.121, 119.000], ["M9", 159.121, 125.000], ["M9", 159.121, 131.000],
    ["M9", 165.371, 119.000], ["M9", 165.371, 125.000], ["M9", 165.371, 131.000],
    ["M9", 152.871, 169.000], ["M9", 152.871, 175.000], ["M9", 152.871, 181.000],
    ["M9", 159.121, 169.000], ["M9", 159.121, 175.000], ["M9", 159.121, 181.000],
    ["M9", 165.371, 169.000], ["M9", 165.371, 175.000], ["M9", 165.371, 181.000],
    ["M9", 152.871, 219.000], ["M9", 152.871, 225.000], ["M9", 152.871, 231.000],
    ["M9", 159.121, 219.000], ["M9", 159.121, 225.000], ["M9", 159.121, 231.000],
    ["M9", 165.371, 219.000], ["M9", 165.371, 225.000], ["M9", 165.371, 231.000],
    ["M9", 202.871, 19.000], ["M9", 202.871, 25.000], ["M9", 202.871, 31.000],
    ["M9", 209.121, 19.000], ["M9", 209.121, 25.000], ["M9", 209.121, 31.000],
    ["M9", 215.371, 19.000], ["M9", 215.371, 25.000], ["M9", 215.371, 31.000],
    ["M9", 202.871, 69.000], ["M9", 202.871, 75.000], ["M9", 202.871, 81.000],
    ["M9", 209.121, 69.000], ["M9", 209.121, 75.000], ["M9", 209.121, 81.000],
    ["M9", 215.371, 69.000], ["M9", 215.371, 75.000], ["M9", 215.371, 81.000],
    ["M9", 202.871, 119.000], ["M9", 202.871, 125.000], ["M9", 202.871, 131.000],
    ["M9", 209.121, 119.000], ["M9", 209.121, 125.000], ["M9", 209.121, 131.000],
    ["M9", 215.371, 119.000], ["M9", 215.371, 125.000], ["M9", 215.371, 131.000],
    ["M9", 202.871, 169.000], ["M9", 202.871, 175.000], ["M9", 202.871, 181.000],
    ["M9", 209.121, 169.000], ["M9", 209.121, 175.000], ["M9", 209.121, 181.000],
    ["M9", 215.371, 169.000], ["M9", 215.371, 175.000], ["M9", 215.371, 181.000],
    ["M9", 202.871, 219.000], ["M9", 202.871, 225.000], ["M9", 202.871, 231.000],
    ["M9", 209.121, 219.000], ["M9", 209.121, 225.000], ["M9", 209.121, 231.000],
    ["M9", 215.371, 219.000], ["M9", 215.371, 225.000], ["M9", 215.371, 231.000],
    ["M9", 252.871, 19.000], ["M9", 252.871, 25.000], ["M9", 252.871, 31.000],
    ["M9", 259.121, 19.000], ["M9", 259.121, 25.000], ["M9", 259.121, 31.000],
    ["M9", 265.371, 19.000], ["M9", 265.371, 25.000], ["M9", 265.371, 31.000],
    ["M9", 252.871, 69.000], ["M9", 252.871, 75.000], ["M9", 252.871, 81.000],
    ["M9", 259.121, 69.000], ["M9", 259.121, 75.000], ["M9", 259.121, 81.000],
    ["M9", 265.371, 69.000], ["M9", 265.371, 75.000], ["M9", 265.371, 81.000],
    ["M9", 252.871, 119.000], ["M9", 252.871, 125.000], ["M9", 252.871, 131.000],
    ["M9", 259.121, 119.000], ["M9", 259.121, 125.000], ["M9", 259.121, 131.000],
    ["M9", 265.371, 119.000], ["M9", 265.371, 125.000], ["M9", 265.371, 131.000],
    ["M9", 252.871, 169.000], ["M9", 252.871, 175.000], ["M9", 252.871, 181.000],
    ["M9", 259.121, 169.000], ["M9", 259.121, 175.000], ["M9", 259.121, 181.000],
    ["M9", 265.371, 169.000], ["M9", 265.371, 175.000], ["M9", 265.371, 181.000],
    ["M9", 252.871, 219.000], ["M9", 252.871, 225.000], ["M9", 252.871, 231.000],
    ["M9", 259.121, 219.000], ["M9", 259.121, 225.000], ["M9", 259.121, 231.000],
    ["M9", 265.371, 219.000], ["M9", 265.371, 225.000], ["M9", 265.371, 231.000],
    ["M9", 302.871, 19.000], ["M9", 302.871, 25.000], ["M9", 302.871, 31.000],
    ["M9", 309.121, 19.000], ["M9", 309.121, 25.000], ["M9", 309.121, 31.000],
    ["M9", 315.371, 19.000], ["M9", 315.371, 25.000], ["M9", 315.371, 31.000],
    ["M9", 302.871, 69.000], ["M9", 302.871, 75.000], ["M9", 302.871, 81.000],
    ["M9", 309.121, 69.000], ["M9", 309.121, 75.000], ["M9", 309.121, 81.000],
    ["M9", 315.371, 69.000], ["M9", 315.371, 75.000], ["M9", 315.371, 81.000],
    ["M9", 302.871, 119.000], ["M9", 302.871, 125.000], ["M9", 302.871, 131.000],
    ["M9", 309.121, 119.000], ["M9", 309.121, 125.000], ["M9", 309.121, 131.000],
    ["M9", 315.371, 119.000], ["M9", 315.371, 125.000], ["M9", 315.371, 131.000],
    ["M9", 302.871, 169.000], ["M9", 302.871, 175.000], ["M9", 302.871, 181.000],
    ["M9", 309.121, 169.000], ["M9", 309.121, 175.000], ["M9", 309.121, 181.000],
    ["M9", 315.371, 169.000], ["M9", 315.371, 175.000], ["M9", 315.371, 181.000],
    ["M9", 302.871, 219.000], ["M9", 302.871, 225.000], ["M9", 302.871, 231.000],
    ["M9", 309.121, 219.000], ["M9", 309.121, 225.000], ["M9", 309.121, 231.000],
    ["M9", 315.371, 219.000], ["M9", 315.371, 225.000], ["M9", 315.371, 231.000],
    ["M9", 352.871, 19.000], ["M9", 352.871, 25.000], ["M9", 352.871, 31.000],
    ["M9", 359.121, 19.000], ["M9", 359.121, 25.000], ["M9", 359.121, 31.000],
    ["M9", 365.371, 19.000], ["M9", 365.371, 25.000], ["M9", 365.371, 31.000],
    ["M9", 352.871, 69.000], ["M9", 352.871, 75.000], ["M9", 352.871, 81.000],
    ["M9", 359.121, 69.000], ["M9", 359.121, 75.000], ["M9", 359.121, 81.000],
    ["M9", 365.371, 69.000], ["M9", 365.371, 75.000], ["M9", 365.371, 81.000],
    ["M9", 352.871, 119.000], ["M9", 352.871, 125.000], ["M9", 352.871, 131.000],
    ["M9", 359.121, 119.000], ["M9", 359.121, 125.000], ["M9", 359.121, 131.000],
    ["M9", 365.371, 119.000], ["M9", 365.371, 125.000], ["M9", 365.371, 131.000],
    ["M9", 352.871, 169.000], ["M9", 352.871, 175.000], ["M9", 352.871, 181.000],
    ["M9", 359.121, 169.000], ["M9", 359.121, 175.000], ["M9", 359.121, 181.000],
    ["M9", 365.371, 169.000], ["M9", 365.371, 175.000], ["M9", 365.371, 181.000],
    ["M9", 352.871, 219.000], ["M9", 352.871, 225.000], ["M9", 352.871, 231.000],
    ["M9", 359.121, 219.000], ["M9", 359.121, 225.000], ["M9", 359.121, 231.000],
    ["M9", 365.371, 219.000], ["M9", 365.371, 225.000], ["M9", 365.371, 231.000],
    ["M9", 402.871, 19.000], ["M9", 402.871, 25.000], ["M9", 402.871, 31.000],
    ["M9", 409.121, 19.000], ["M9", 409.121, 25.000], ["M9", 409.121, 31.000],
    ["M9", 415.371, 19.000], ["M9", 415.371, 25.000], ["M9", 415.371, 31.000],
    ["M9", 402.871, 69.000], ["M9", 402.871, 75.000], ["M9", 402.871, 81.000],
    ["M9", 409.121, 69.000], ["M9", 409.121, 75.000], ["M9", 409.121, 81.000],
    ["M9", 415.371, 69.000], ["M9", 415.371, 75.000], ["M9", 415.371, 81.000],
    ["M9", 402.871, 119.000], ["M9", 402.871, 125.000], ["M9", 402.871, 131.000],
    ["M9", 409.121, 119.000], ["M9", 409.121, 125.000], ["M9", 409.121, 131.000],
    ["M9", 415.371, 119.000], ["M9", 415.371, 125.000], ["M9", 415.371, 131.000],
    ["M9", 402.871, 169.000], ["M9", 402.871, 175.000], ["M9", 402.871, 181.000],
    ["M9", 409.121, 169.000], ["M9", 409.121, 175.000], ["M9", 409.121, 181.000],
    ["M9", 415.371, 169.000], ["M9", 415.371, 175.000], ["M9", 415.371, 181.000],
    ["M9", 402.871, 219.000], ["M9", 402.871, 225.000], ["M9", 402.871, 231.000],
    ["M9", 409.121, 219.000], ["M9", 409.121, 225.000], ["M9", 409.121, 231.000],
    ["M9", 415.371, 219.000], ["M9", 415.371, 225.000], ["M9", 415.371, 231.000],
    ["M9", 452.871, 19.000], ["M9", 452.871, 25.000], ["M9", 452.871, 31.000],
    ["M9", 459.121, 19.000], ["M9", 459.121, 25.000], ["M9", 459.121, 31.000],
    ["M9", 465.371, 19.000], ["M9", 465.371, 25.000], ["M9", 465.371, 31.000],
    ["M9", 452.871, 69.000], ["M9", 452.871, 75.000], ["M9", 452.871, 81.000],
    ["M9", 459.121, 69.000], ["M9", 459.121, 75.000], ["M9", 459.121, 81.000],
    ["M9", 465.371, 69.000], ["M9", 465.371, 75.000], ["M9", 465.371, 81.000],
    ["M9", 452.871, 119.000], ["M9", 452.871, 125.000], ["M9", 452.871, 131.000],
    ["M9", 459.121, 119.000], ["M9", 459.121, 125.000], ["M9", 459.121, 131.000],
    ["M9", 465.371, 119.000], ["M9", 465.371, 125.000], ["M9", 465.371, 131.000],
    ["M9", 452.871, 169.000], ["M9", 452.871, 175.000], ["M9", 452.871, 181.000],
    ["M9", 459.121, 169.000], ["M9", 459.121, 175.000], ["M9", 459.121, 181.000],
    ["M9", 465.371, 169.000], ["M9", 465.371, 175.000], ["M9", 465.371, 181.000],
    ["M9", 452.871, 219.000], ["M9", 452.871, 225.000], ["M9", 452.871, 231.000],
    ["M9", 459.121, 219.000], ["M9", 459.121, 225.000], ["M9", 459.121, 231.000],
    ["M9", 465.371, 219.000], ["M9", 465.371, 225.000], ["M9", 465.371, 231.000],
    ["M9", 502.871, 19.000], ["M9", 502.871, 25.000], ["M9", 502.871, 31.000],
    ["M9", 509.121, 19.000], ["M9", 509.121, 25.000], ["M9", 509.121, 31.000],
    ["M9", 515.371, 19.000], ["M9", 515.371, 25.000], ["M9", 515.371, 31.000],
    ["M9", 502.871, 69.000], ["M9", 502.871, 75.000], ["M9", 502.871, 81.000],
    ["M9", 509.121, 69.000], ["M9", 509.121, 75.000], ["M9", 509.121, 81.000],
    ["M9", 515.371, 69.000], ["M9", 515.371, 75.000], ["M9", 515.371, 81.000],
    ["M9", 502.871, 119.000], ["M9", 502.871, 125.000], ["M9", 502.871, 131.000],
    ["M9", 509.121, 119.000], ["M9", 509.121, 125.000], ["M9", 509.121, 131.000],
    ["M9", 515.371, 119.000], ["M9", 515.371, 125.000], ["M9", 515.371, 131.000],
    ["M9", 502.871, 169.000], ["M9", 502.871, 175.000], ["M9", 502.871, 181.000],
    ["M9", 509.121, 169.000], ["M9", 509.121, 175.000], ["M9", 509.121, 181.000],
    ["M9", 515.371, 169.000], ["M9", 515.371, 175.000], ["M9", 515.371, 181.000],
    ["M9", 502.871, 219.000], ["M9", 502.871, 225.000], ["M9", 502.871, 231.000],
    ["M9", 509.121, 219.000], ["M9", 509.121, 225.000], ["M9", 509.121, 231.000],
    ["M9", 515.371, 219.000], ["M9", 515.371, 225.000], ["M9", 515.371, 231.000],
]
sources.VSS = [
    ["M9", 5.996, 44.000], ["M9", 5.996, 50.000], ["M9", 5.996, 56.000],
    ["M9", 12.246, 44.000], ["M9", 12.246, 50.000], ["M9", 12.246, 56.000],
    ["M9", 5.996, 94.000], ["M9", 5.996, 100.000], ["M9", 5.996, 106.000],
    ["M9", 12.246, 94.000], ["M9", 12.246, 100.000], ["M9", 12.246, 106.000],
    ["M9", 5.996, 144.000], ["M9", 5.996, 150.000], ["M9", 5.996, 156.000],
    ["M9", 12.246, 144.000], ["M9", 12.246, 150.000], ["M9", 12.246, 156.000],
    ["M9", 5.996, 194.000], ["M9", 5.996, 200.000], ["M9", 5.996, 206.000],
    ["M9", 12.246, 194.000], ["M9", 12.246, 200.000], ["M9", 12.246, 206.000],
    ["M9", 5.996, 244.000], ["M9", 5.996, 250.000], ["M9", 5.996, 256.000],
    ["M9", 12.246, 244.000], ["M9", 12.246, 250.000], ["M9", 12.246, 256.000],
    ["M9", 49.746, 44.000], ["M9", 49.746, 50.000], ["M9", 49.746, 56.000],
    ["M9", 55.996, 44.000], ["M9", 55.996, 50.000], ["M9", 55.996, 56.000],
    ["M9", 62.246, 44.000], ["M9", 62.246, 50.000], ["M9", 62.246, 56.000],
    ["M9", 49.746, 94.000], ["M9", 49.746, 100.000], ["M9", 49.746, 106.000],
    ["M9", 55.996, 94.000], ["M9", 55.996, 100.000], ["M9", 55.996, 106.000],
    ["M9", 62.246, 94.000], ["M9", 62.246, 100.000], ["M9", 62.246, 106.000],
    ["M9", 49.746, 144.000], ["M9", 49.746, 150.000], ["M9", 49.746, 156.000],
    ["M9", 55.996, 144.000], ["M9", 55.996, 150.000], ["M9", 55.996, 156.000],
    ["M9", 62.246, 144.000], ["M9", 62.246, 150.000], ["M9", 62.246, 156.000],
    ["M9", 49.746, 194.000], ["M9", 49.746, 200.000], ["M9", 49.746, 206.000],
    ["M9", 55.996, 194.000], ["M9", 55.996, 200.000], ["M9", 55.996, 206.000],
    ["M9", 62.246, 194.000], ["M9", 62.246, 200.000], ["M9", 62.246, 206.000],
    ["M9", 49.746, 244.000], ["M9", 49.746, 250.000], ["M9", 49.746, 256.000],
    ["M9", 55.996, 244.000], ["M9", 55.996, 250.000], ["M9", 55.996, 256.000],
    ["M9", 62.246, 244.000], ["M9", 62.246, 250.000], ["M9", 62.246, 256.000],
    ["M9", 99.746, 44.000], ["M9", 99.746, 50.000], ["M9", 99.746, 56.000],
    ["M9", 105.996, 44.000], ["M9", 105.996, 50.000], ["M9", 105.996, 56.000],
    ["M9", 112.246, 44.000], ["M9", 112.246, 50.000], ["M9", 112.246, 56.000],
    ["M9", 99.746, 94.000], ["M9", 99.746, 100.000], ["M9", 99.746, 106.000],
    ["M9", 105.996, 94.000], ["M9", 105.996, 100.000], ["M9", 105.996, 106.000],
    ["M9", 112.246, 94.000], ["M9", 112.246, 100.000], ["M9", 112.246, 106.000],
    ["M9", 99.746, 144.000], ["M9", 99.746, 150.000], ["M9", 99.746, 156.000],
    ["M9", 105.996, 144.000], ["M9", 105.996, 150.000], ["M9", 105.996, 156.000],
    ["M9", 112.246, 144.000], ["M9", 112.246, 150.000], ["M9", 112.246, 156.000],
    ["M9", 99.746, 194.000], ["M9", 99.746, 200.000], ["M9", 99.746, 206.000],
    ["M9", 105.996, 194.000], ["M9", 105.996, 200.000], ["M9", 105.996, 206.000],
    ["M9", 112.246, 194.000], ["M9", 112.246, 200.000], ["M9", 112.246, 206.000],
    ["M9", 99.746, 244.000], ["M9", 99.746, 250.000], ["M9", 99.746, 256.000],
    ["M9", 105.996, 244.000], ["M9", 105.996, 250.000], ["M9", 105.996, 256.000],
    ["M9", 112.246, 244.000], ["M9", 112.246, 250.000], ["M9", 112.246, 256.000],
    ["M9", 149.746, 44.000], ["M9", 149.746, 50.000], ["M9", 149.746, 56.000],
    ["M9", 155.996, 44.000], ["M9", 155.996, 50.000], ["M9", 155.996, 56.000],
    ["M9", 162.246, 44.000], ["M9", 162.246, 50.000], ["M9", 162.246, 56.000],
    ["M9", 149.746, 94.000], ["M9", 149.746, 100.000], ["M9", 149.746, 106.000],
    ["M9", 155.996, 94.000], ["M9", 155.996, 100.000], ["M9", 155.996, 106.000],
    ["M9", 162.246, 94.000], ["M9", 162.246, 100.000], ["M9", 162.246, 106.000],
    ["M9", 149.746, 144.000], ["M9", 149.746, 150.000], ["M9", 149.746, 156.000],
    ["M9", 155.996, 144.000], ["M9", 155.996, 150.000], ["M9", 155.996, 156.000],
    ["M9", 162.246, 144.000], ["M9", 162.246, 150.000], ["M9", 162.246, 156.000],
    ["M9", 149.746, 194.000], ["M9", 149.746, 200.000], ["M9", 149.746, 206.000],
    ["M9", 155.996, 194.000], ["M9", 155.996, 200.000], ["M9", 155.996, 206.000],
    ["M9", 162.246, 194.000], ["M9", 162.246, 200.000], ["M9", 162.246, 206.000],
    ["M9", 149.746, 244.000], ["M9", 149.746, 250.000], ["M9", 149.746, 256.000],
    ["M9", 155.996, 244.000], ["M9", 155.996, 250.000], ["M9", 155.996, 256.000],
    ["M9", 162.246, 244.000], ["M9", 162.246, 250.000], ["M9", 162.246, 256.000],
    ["M9", 199.746, 44.000], ["M9", 199.746, 50.000], ["M9", 199.746, 56.000],
    ["M9", 205.996, 44.000], ["M9", 205.996, 50.000], ["M9", 205.996, 56.000],
    ["M9", 212.246, 44.000], ["M9", 212.246, 50.000], ["M9", 212.246, 56.000],
    ["M9", 199.746, 94.000], ["M9", 199.746, 100.000], ["M9", 199.746, 106.000],
    ["M9", 205.996, 94.000], ["M9", 205.996, 100.000], ["M9", 205.996, 106.000],
    ["M9", 212.246, 94.000], ["M9", 212.246, 100.000], ["M9", 212.246, 106.000],
    ["M9", 199.746, 144.000], ["M9", 199.746, 150.000], ["M9", 199.746, 156.000],
    ["M9", 205.996, 144.000], ["M9", 205.996, 150.000], ["M9", 205.996, 156.000],
    ["M9", 212.246, 144.000], ["M9", 212.246, 150.000], ["M9", 212.246, 156.000],
    ["M9", 199.746, 194.000], ["M9", 199.746, 200.000], ["M9", 199.746, 206.000],
    ["M9", 205.996, 194.000], ["M9", 205.996, 200.000], ["M9", 205.996, 206.000],
    ["M9", 212.246, 194.000], ["M9", 212.246, 200.000], ["M9", 212.246, 206.000],
    ["M9", 199.746, 244.000], ["M9", 199.746, 250.000], ["M9", 199.746, 256.000],
    ["M9", 205.996, 244.000], ["M9", 205.996, 250.000], ["M9", 205.996, 256.000],
    ["M9", 212.246, 244.000], ["M9", 212.246, 250.000], ["M9", 212.246, 256.000],
    ["M9", 249.746, 44.000], ["M9", 249.746, 50.000], ["M9", 249.746, 56.000],
    ["M9", 255.996, 44.000], ["M9", 255.996, 50.000], ["M9", 255.996, 56.000],
    ["M9", 262.246, 44.000], ["M9", 262.246, 50.000], ["M9", 262.246, 56.000],
    ["M9", 249.746, 94.000], ["M9", 249.746, 100.000], ["M9", 249.746, 106.000],
    ["M9", 255.996, 94.000], ["M9", 255.996, 100.000], ["M9", 255.996, 106.000],
    ["M9", 262.246, 94.000], ["M9", 262.246, 100.000], ["M9", 262.246, 106.000],
    ["M9", 249.746, 144.000], ["M9", 249.746, 150.000], ["M9", 249.746, 156.000],
    ["M9", 255.996, 144.000], ["M9", 255.996, 150.000], ["M9", 255.996, 156.000],
    ["M9", 262.246, 144.000], ["M9", 262.246, 150.000], ["M9", 262.246, 156.000],
    ["M9", 249.746, 194.000], ["M9", 249.746, 200.000], ["M9", 249.746, 206.000],
    ["M9", 255.996, 194.000], ["M9", 255.996, 200.000], ["M9", 255.996, 206.000],
    ["M9", 262.246, 194.000], ["M9", 262.246, 200.000], ["M9", 262.246, 206.000],
    ["M9", 249.746, 244.000], ["M9", 249.746, 250.000], ["M9", 249.746, 256.000],
    ["M9", 255.996, 244.000], ["M9", 255.996, 250.000], ["M9", 255.996, 256.000],
    ["M9", 262.246, 244.000], ["M9", 262.246, 250.000], ["M9", 262.246, 256.000],
    ["M9", 299.746, 44.000], ["M9", 299.746, 50.000], ["M9", 299.746, 56.000],
    ["M9", 305.996, 44.000], ["M9", 305.996, 50.000], ["M9", 305.996, 56.000],
    ["M9", 312.246, 44.000], ["M9", 312.246, 50.000], ["M9", 312.246, 56.000],
    ["M9", 299.746, 94.000], ["M9", 299.746, 100.000], ["M9", 299.746, 106.000],
    ["M9", 305.996, 94.000], ["M9", 305.996, 100.000], ["M9", 305.996, 106.000],
    ["M9", 312.246, 94.000], ["M9", 312.246, 100.000], ["M9", 312.246, 106.000],
    ["M9", 299.746, 144.000], ["M9", 299.746, 150.000], ["M9", 299.746, 156.000],
    ["M9", 305.996, 144.000], ["M9", 305.996, 150.000], ["M9", 305.996, 156.000],
    ["M9", 312.246, 144.000], ["M9", 312.246, 150.000], ["M9", 312.246, 156.000],
    ["M9", 299.746, 194.000], ["M9", 299.746, 200.000], ["M9", 299.746, 206.000],
    ["M9", 305.996, 194.000], ["M9", 305.996, 200.000], ["M9", 305.996, 206.000],
    ["M9", 312.246, 194.000], ["M9", 312.246, 200.000], ["M9", 312.246, 206.000],
    ["M9", 299.746, 244.000], ["M9", 299.746, 250.000], ["M9", 299.746, 256.000],
    ["M9", 305.996, 244.000], ["M9", 305.996, 250.000], ["M9", 305.996, 256.000],
    ["M9", 312.246, 244.000], ["M9", 312.246, 250.000], ["M9", 312.246, 256.000],
    ["M9", 349.746, 44.000], ["M9", 349.746, 50.000], ["M9", 349.746, 56.000],
    ["M9", 355.996, 44.000], ["M9", 355.996, 50.000], ["M9", 355.996, 56.000],
    ["M9", 362.246, 44.000], ["M9", 362.246, 50.000], ["M9", 362.246, 56.000],
    ["M9", 349.746, 94.000], ["M9", 349.746, 100.000], ["M9", 349.746, 106.000],
    ["M9", 355.996, 94.000], ["M9", 355.996, 100.000], ["M9", 355.996, 106.000],
    ["M9", 362.246, 94.000], ["M9", 362.246, 100.000], ["M9", 362.246, 106.000],
    ["M9", 349.746, 144.000], ["M9", 349.746, 150.000], ["M9", 349.746, 156.000],
    ["M9", 355.996, 144.000], ["M9", 355.996, 150.000], ["M9", 355.996, 156.000],
    ["M9", 362.246, 144.000], ["M9", 362.246, 150.000], ["M9", 362.246, 156.000],
    ["M9", 349.746, 194.000], ["M9", 349.746, 200.000], ["M9", 349.746, 206.000],
    ["M9", 355.996, 194.000], ["M9", 355.996, 200.000], ["M9", 355.996, 206.000],
    ["M9", 362.246, 194.000], ["M9", 362.246, 200.000], ["M9", 362.246, 206.000],
    ["M9", 349.746, 244.000], ["M9", 349.746, 250.000], ["M9", 349.746, 256.000],
    ["M9", 355.996, 244.000], ["M9", 355.996, 250.000], ["M9", 355.996, 256.000],
    ["M9", 362.246, 244.000], ["M9", 362.246, 250.000], ["M9", 362.246, 256.000],
    ["M9", 399.746, 44.000], ["M9", 399.746, 50.000], ["M9", 399.746, 56.000],
    ["M9", 405.996, 44.000], ["M9", 405.996, 50.000], ["M9", 405.996, 56.000],
    ["M9", 412.246, 44.000], ["M9", 412.246, 50.000], ["M9", 412.246, 56.000],
    ["M9", 399.746, 94.000], ["M9", 399.746, 100.000], ["M9", 399.746, 106.000],
    ["M9", 405.996, 94.000], ["M9", 405.996, 100.000], ["M9", 405.996, 106.000],
    ["M9", 412.246, 94.000], ["M9", 412.246, 100.000], ["M9", 412.246, 106.000],
    ["M9", 399.746, 144.000], ["M9", 399.746, 150.000], ["M9", 399.746, 156.000],
    ["M9", 405.996, 144.000], ["M9", 405.996, 150.000], ["M9", 405.996, 156.000],
    ["M9", 412.246, 144.000], ["M9", 412.246, 150.000], ["M9", 412.246, 156.000],
    ["M9", 399.746, 194.000], ["M9", 399.746, 200.000], ["M9", 399.746, 206.000],
    ["M9", 405.996, 194.000], ["M9", 405.996, 200.000], ["M9", 405.996, 206.000],
    ["M9", 412.246, 194.000], ["M9", 412.246, 200.000], ["M9", 412.246, 206.000],
    ["M9", 399.746, 244.000], ["M9", 399.746, 250.000], ["M9", 399.746, 256.000],
    ["M9", 405.996, 244.000], ["M9", 405.996, 250.000], ["M9", 405.996, 256.000],
    ["M9", 412.246, 244.000], ["M9", 412.246, 250.000], ["M9", 412.246, 256.000],
    ["M9", 449.746, 44.000], ["M9", 449.746, 50.000], ["M9", 449.746, 56.000],
    ["M9", 455.996, 44.000], ["M9", 455.996, 50.000], ["M9", 455.996, 56.000],
    ["M9", 462.246, 44.000], ["M9", 462.246, 50.000], ["M9", 462.246, 56.000],
    ["M9", 449.746, 94.000], ["M9", 449.746, 100.000], ["M9", 449.746, 106.000],
    ["M9", 455.996, 94.000], ["M9", 455.996, 100.000], ["M9", 455.996, 106.000],
    ["M9", 462.246, 94.000], ["M9", 462.246, 100.000], ["M9", 462.246, 106.000],
    ["M9", 449.746, 144.000], ["M9", 449.746, 150.000], ["M9", 449.746, 156.000],
    ["M9", 455.996, 144.000], ["M9", 455.996, 150.000], ["M9", 455.996, 156.000],
    ["M9", 462.246, 144.000], ["M9", 462.246, 150.000], ["M9", 462.246, 156.000],
    ["M9", 449.746, 194.000], ["M9", 449.746, 200.000], ["M9", 449.746, 206.000],
    ["M9", 455.996, 194.000], ["M9", 455.996, 200.000], ["M9", 455.996, 206.000],
    ["M9", 462.246, 194.000], ["M9", 462.246, 200.000], ["M9", 462.246, 206.000],
    ["M9", 449.746, 244.000], ["M9", 449.746, 250.000], ["M9", 449.746, 256.000],
    ["M9", 455.996, 244.000], ["M9", 455.996, 250.000], ["M9", 455.996, 256.000],
    ["M9", 462.246, 244.000], ["M9", 462.246, 250.000], ["M9", 462.246, 256.000],
    ["M9", 499.746, 44.000], ["M9", 499.746, 50.000], ["M9", 499.746, 56.000],
    ["M9", 505.996, 44.000], ["M9", 505.996, 50.000], ["M9", 505.996, 56.000],
    ["M9", 512.246, 44.000], ["M9", 512.246, 50.000], ["M9", 512.246, 56.000],
    ["M9", 499.746, 94.000], ["M9", 499.746, 100.000], ["M9", 499.746, 106.000],
    ["M9", 505.996, 94.000], ["M9", 505.996, 100.000], ["M9", 505.996, 106.000],
    ["M9", 512.246, 94.000], ["M9", 512.246, 100.000], ["M9", 512.246, 106.000],
    ["M9", 499.746, 144.000], ["M9", 499.746, 150.000], ["M9", 499.746, 156.000],
    ["M9", 505.996, 144.000], ["M9", 505.996, 150.000], ["M9", 505.996, 156.000],
    ["M9", 512.246, 144.000], ["M9", 512.246, 150.000], ["M9", 512.246, 156.000],
    ["M9", 499.746, 194.000], ["M9", 499.746, 200.000], ["M9", 499.746, 206.000],
    ["M9", 505.996, 194.000], ["M9", 505.996, 200.000], ["M9", 505.996, 206.000],
    ["M9", 512.246, 194.000], ["M9", 512.246, 200.000], ["M9", 512.246, 206.000],
    ["M9", 499.746, 244.000], ["M9", 499.746, 250.000], ["M9", 499.746, 256.000],
    ["M9", 505.996, 244.000], ["M9", 505.996, 250.000], ["M9", 505.996, 256.000],
    ["M9", 512.246, 244.000], ["M9", 512.246, 250.000], ["M9", 512.246, 256.000],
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
