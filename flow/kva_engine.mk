# kva_engine layout settings, by stage

export DESIGN_NAME = kva_engine
export MACROS = fakeram_256x128 fakeram7_256x32
export BLOCKS = kva_attn
export BLOCK_LEFS = build/kva_attn/views/kva_attn.lef
export BLOCK_LIBS = ss build/kva_attn/views/kva_attn_ss.lib ff build/kva_attn/views/kva_attn_ff.lib \
    tt build/kva_attn/views/kva_attn_tt.lib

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

# placement
# Repair may also take SLVT, which stays under a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_LIMIT = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk 7 ring_clk 1
export SCAN_PORT_OFFSET = 64
export SCAN_CHAIN_LIMIT = 1250
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# picture
export IMAGE_WIDTH = 2400
