# kva_engine layout settings, by stage

export DESIGN_NAME = kva_engine

export MACROS = fakeram_256x128 fakeram7_256x32
export BLOCKS = kva_attn
export BLOCK_LEFS = $(BUILD_DIR)/kva_attn/views/kva_attn.lef
export BLOCK_LIBS = ss $(BUILD_DIR)/kva_attn/views/kva_attn_ss.lib ff $(BUILD_DIR)/kva_attn/views/kva_attn_ff.lib \
    tt $(BUILD_DIR)/kva_attn/views/kva_attn_tt.lib

# synthesis
export SYNTH_USE_VT = LVT RVT
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export SYNTH_EFFORT = high

# floorplan
# The die follows from the partitions: two rows of two around the spine, the channel between the
# rows and the margins to the die edge, at 2:1. The core stops at the partitions' outer edges, so
# the margins hold pins and no rows.
export DIE_MARGIN_X = 4.5
export DIE_MARGIN_Y = 5.0
export CHANNEL_WIDTH = 8.0
export CHANNEL_LIMIT = 8.0
export MACRO_PLACEMENT_TCL = kva_engine.macros.tcl
export MACRO_KEEPOUT = 1.0
# The corridor between each basis memory and the partitions carries the wires into the
# partitions' spine-side pins, among them the broadcast, which runs from one driver to the pins
# of both partitions of a side and so crosses the mouth of the channel's arm. At 4 um it ended
# global routing 17 tracks over, at 6 um 3; 8 um moved the crowding over the basis memory and
# gave 9 (run 022).
export BASIS_CORRIDOR = 6.0
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export IO_CONSTRAINTS = kva_engine.pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export IO_MOUTH_SPAN = 30
export PIN_SIDES = clk=S rst_n=S axi_*=S cmd_*=S res_*=E ring_*=W bist_*=W scan_*=W test_mode=W
export PLANNED_ORIENTATIONS = u_attn0=R0 u_attn1=MX u_attn2=MY u_attn3=R180 \
    fakeram_256x128=MY,R0 fakeram7_256x32=MY,R0,R0

# power grid
export PDN_TCL = kva_engine.pdn.tcl
export BUMP_PITCH = 50
# the partitions' supply pin lattice, which the top's M7 straps follow
export SUPPLY_PIN_PITCH = 2.7
export SUPPLY_PIN_EDGE_GAP = 4.0
export SUPPLY_PIN_LENGTH = 1.0

# placement
# Repair may also take SLVT, which stays under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_LIMIT = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# At 0.6 the top's cells crowded round the store memories and the channel's east mouth, with
# 122 tracks of global-route overflow there and an empty spine north of the basis memories.
export PLACE_DENSITY = 0.50
export SCAN_CHAINS = clk 7 ring_clk 1
export SCAN_PORT_OFFSET = 64
export SCAN_CHAIN_LIMIT = 1250
# The flat timing of both levels takes the port budgets against the mean clock arrival of every
# register, the partitions' among them, which lay 10.7 ps earlier than the top's own mean at FF
# in run 035. Hold on the ports is therefore repaired 5 ps above that.
export HOLD_SLACK_MARGIN = 15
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
# At a 30 um pitch the top's registers covered 40 tiles in run 035, which gave 44 modules against
# the plan's 50.
export SPARE_PITCH = 25

# clock tree
# The trunk's buffers stand 35 um apart, which keeps each stage's edge sharp on M5 and up.
export CTS_TCL = kva_engine.cts.tcl
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export TREE_CLOCKS = clk ring_clk
export MIN_CLOCK_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 45
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 35
export CLOCK_TAP_GAP = 2.0

# global route
# A quarter of M2 to M4 is left to detailed routing, where the cells' and memories' pins are
# reached; M5 to M7 carry long wires and vias only, and keep 15%. At 25% there, the east arm's
# mouth at the spine ended global routing up to three tracks over on M6 and M7 (run 022).
export ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15
export GRT_ITERATIONS = 60

# detailed route
export DETAILED_ROUTE_ITERATIONS = 64

# fill and GDS
# Fillers come in each threshold flavour, since each keeps its neighbours' implant; the memories
# ship no layout, so their cells stay empty in the GDS.
export FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),FILLER_ASAP7_75t_$(vt:VT=) FILLERxp5_ASAP7_75t_$(vt:VT=))
export GDS_ALLOW_EMPTY = fake.*
export BLOCK_GDS = $(BUILD_DIR)/kva_attn/final.gds

# picture
export IMAGE_WIDTH = 2400
