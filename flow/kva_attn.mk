# kva_attn layout settings, by stage

export DESIGN_NAME = kva_attn
export MACROS = fakeram7_64x256 fakeram7_256x34 fakeregfile_32x46
export BLOCKS =
export BLOCK_LEFS =
export BLOCK_LIBS =

# synthesis
# Flops without a scan twin (DFFHQx4, the falling-edge ones) and latches are barred next to the
# platform's smallest sizes, so that every register can take an SDFH.
export SYNTH_USE_VT = LVT RVT
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export SYNTH_EFFORT = high

# floorplan
# The outline is sized for CORE_UTILIZATION percent of cells, taps and macros over the core after
# placement; PLACE_GROWTH is the cell area that placement added in the last run. The aspect,
# height over width, also sets the top's spine, since the die is 2:1 around two rows of
# partitions: 0.62 gives a spine of about 123 um, which the top's global routes need.
export CORE_UTILIZATION = 66
export PLACE_GROWTH = 1.02
export CORE_ASPECT_RATIO = 0.62
export CORE_MARGIN = 0.54
export MACRO_PLACEMENT_TCL = kva_attn.macros.tcl
export MACRO_KEEPOUT = 1.0
# Each pin channel holds the pins of the two memories that face it. At 10 um its mouth ended
# global routing a track or two over on M3 and M5 (run 022).
export MACRO_CHANNEL = 12.0
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export IO_CONSTRAINTS = kva_attn.pins.tcl
export IO_PLACER_V = M5
export IO_CLOCK_OFFSET = 8.0
export IO_CORNER_BAND = 40
export IO_FUNCTIONAL_SPAN = 40
export PIN_SIDES = scan_*=S test_mode=S *=E
export PLANNED_ORIENTATIONS = fakeram7_64x256=MY fakeregfile_32x46=MY fakeram7_256x34=MY,R0

# power grid
# The M6 straps are the block's supply pins; the floorplan keeps signal pins off them.
export PDN_TCL = kva_attn.pdn.tcl
# The M5 straps stand twice as dense as the M6 pins: at 5.4 um the rails' via stacks left the
# memories' clock buffers 1% below the supply (run 012).
export PDN_STRAP_PITCH = 5.4
export PDN_M5_PITCH = 2.7
export PDN_M6_OFFSET = 0.513
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
# Supply pins are short boxes on the M6 straps at the top's M7 lattice, VDD every 2.7 um from
# the block's centre and VSS half a pitch off (flow/supply_pins.tcl). At 5.4 um the accumulator
# register files, 8 mW each through a 6 um outline, dropped 0.71% to their nearest pins (run 021).
export SUPPLY_PIN_PITCH = 2.7
export SUPPLY_PIN_EDGE_GAP = 4.0
export SUPPLY_PIN_LENGTH = 1.0
export SUPPLY_PIN_LAYER = M6

# placement
# Repair may also take SLVT, which stays under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_LIMIT = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = clk 16
export SCAN_CHAIN_LIMIT = 1250
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# spare modules
# Each module holds a 2-input mux (AO22 with an inverter on the select) among its gates. The
# flop's set and reset are tied off, since the level's registers take their reset through D.
export SPARE_CELLS = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
    XOR2x1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_CLOCK = clk
export SPARE_PITCH = 30

# clock tree
# Clock wires are estimated as M5, where the tree's long wires route. Slew is held under the
# sign-off's 60 ps at the typical corner with room for the routed wires. LVT buffers give the
# tree about 260 ps of insertion at SS where the default RVT ones gave 370, which halved the
# hold buffers, since the derates act on less uncommon clock path.
export CTS_TCL = kva_attn.cts.tcl
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export TREE_CLOCKS = clk
export MIN_CLOCK_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 45

# global route
# A quarter of M2 to M4 is left to detailed routing, where the cells' and memories' pins are
# reached; M5 and M6 carry long wires and vias only, and keep 15%. At 25% there, the mouth of the
# channel between two code memories, which holds both memories' pins, ended global routing one
# track over on M5 (run 022).
export ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15
export GRT_ITERATIONS = 60

# detailed route
export DETAILED_ROUTE_ITERATIONS = 64

# fill and GDS
# Fillers come in each threshold flavour, since each keeps its neighbours' implant; the memories
# ship no layout, so their cells stay empty in the GDS.
export FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),FILLER_ASAP7_75t_$(vt:VT=) FILLERxp5_ASAP7_75t_$(vt:VT=))
export GDS_ALLOW_EMPTY = fake.*
export BLOCK_GDS = 

# picture
export IMAGE_WIDTH = 1000
