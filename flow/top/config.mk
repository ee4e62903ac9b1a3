# Muscovite-RTU top: flow settings by stage

export DESIGN_NAME = rtu_top
export SDC_FILE = flow/constraints/rtu_top_func.sdc

# Sources and macro views; the tile is a hardened block
RTL = $(TOP_RTL)
TILE_VIEWS = $(BUILD)/rtu_tile
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/rtu_tile.lef
MACRO_LIBS = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib $(TILE_VIEWS)/rtu_tile_SS.lib
export SYNTH_BLACKBOXES = rtu_tile

# Floorplan
# Two rows of four tiles with 10 um channels, a ring of 8 um for port buffers, and the band between the rows. The
# die is 1.3 wide for 1 high, which sets the band's height once the tile's outline is known.
export DIE_ASPECT_RATIO = 1.3
export TILE_CHANNEL = 10
export DIE_RING = 8
export PLACE_SITE = asap7sc7p5t

# Macros
# Node cache at the band centre, two macros either side of a logic column each; the stacks of lanes i and i+4
# under each tile pair, either side of a logic column; every halo keeps pin access and the macro grids.
export NODE_CACHE_COLUMN = 20
export STACK_COLUMN = 16
export STACK_INSET = 12
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ORIENTATION = R0 MY
# The stacks' M4 pins end 24 nm short of their own M4 supply rails. The router reached them cleanly only where the
# nearest M5 track lies 12 nm west of a west-facing pin edge or 14 nm inside an east-facing one, so the stacks are
# shifted by whole sites to that phase. Stacks at other phases took about 300 router markers each (run r16).
export STACK_PIN_PHASE = 12 14

# Pins
# L1 fill on M7 at two tracks over about 40 um centred on the channel between tiles 1 and 2; ray ports west, leaf
# east, AHB, clocks, resets and scan south over tiles 5 and 6.
export L1_PIN_LAYER = M7
export SOUTH_PIN_SPREAD = 200
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Grid
export TAP_DISTANCE = 25

# Routing
# Signals up to M7 and the supply on M8 and M9; the tiles come with their routed GDS.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTE_LAYER_ADJUSTMENTS = M2 0.3 M3 0.2 M4-M7 0.1
export GLOBAL_ROUTE_HOLD_MARGIN = 15
export ROUTED_HOLD_MARGIN = 5
# Repair on the global routes and after routing, as in the tile. Congestion is accepted at global routing because
# M6 keeps about 230 tracks of overflow over the band (run r16), which detailed routing absorbs.
export GLOBAL_ROUTE_ARGS = -allow_congestion
export GLOBAL_ROUTE_REPAIRS = design setup hold
export DETAIL_ROUTE_TIME_LIMIT = 2400
export ROUTED_REPAIR = 1
MACRO_GDS = $(TILE_VIEWS)/rtu_tile.gds

# Scan: chain 15 holds the fabric registers
export SCAN_CHAINS = 16
export FABRIC_CHAIN = 15
export TILE_CHAIN_LENGTH = 681

# Scan enable tree: one buffer for each 8 um square of loads, then coarser
export SCAN_ENABLE_PITCH = 8
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# Placement
export PLACE_DENSITY = 0.55

# Clock tree
# A trunk of buffers placed by script runs from the clock entry up the channel between tiles 5 and 6 and along the
# band to one tap under each tile pair. The trunk's own nets are estimated on M6 and M7, where they will be routed.
# The tree builder then grows the leaves below each tap, held to 40 ps of skew, and pads ahead of the leaf buffers
# bring every column to the latest one within the tolerance.
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 90
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_PAD = BUFx4_ASAP7_75t_L
export CLOCK_COLUMN_TOLERANCE = 12
export CTS_ARGS = -max_skew 40

# L1 output registers: with a buffer named here they get a chain of their own from the clock entry to the north edge,
# one stage for each step of wire. It stays empty, which leaves them on their column's leaf. Three SLVT stages
# clocked them at 168 to 202 ps, about 400 ps ahead of the other registers, and the paths into them (the request
# address sum, l1_rsp_valid into l1_rsp_ready) then failed by up to 318 ps, while hold repair padded the ready and
# valid outputs, which also feed the top's own registers, so that the port path got slower than on the leaf.
export CLOCK_EARLY_BUFFER =
export CLOCK_EARLY_STEP = 130

# SRAM clocks: a buffer of its own beside each macro's pins, tapped from a tree net within reach that brings the pins
# ahead of the registers around them. The node cache leads by 40 ps, which covers its 50 ps hold and gives its read
# paths that time. The stacks lead by 20 ps only, because their address and enable paths from the lane pipeline are
# the longer ones and their inputs kept 37 ps of hold slack or more at a 40 ps lead. The buffer drives 50 fF of clock
# pins on a stack, which took a BUFx4 over 90 ps with a slow edge; smaller pads ahead of it make up a lead too large.
export SRAM_CLOCK_LEAD = fakeram7_256x256 40 fakeregfile_128x64 20
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_PAD = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_REACH = 40

# Tile clock pins: buffers ahead of each until the pin's arrival and the tile's own insertion delay meet the mean
# latency of the beat and stall registers, which the tile's capture flops must stay within 40 ps of. BUFx2 pads
# overshoot that mean by less than the BUFx4 ones. The insertion delay is the mean clock arrival at the tile's
# registers, which the tile's views give beside its Liberty: from the extracted parasitics of the routed tile in its
# hand-off views, from the placement in the placed tile's. A fixed 271 ps, taken from the placed tile, stood here up
# to run r22, where the routed tile's registers have 244.3 ps with extracted parasitics, so that the tiles' registers
# came about 27 ps ahead of the top's. The stages don't stamp this file: a tile that changes its insertion delay
# changes its Liberty too, which the top's synthesis stamps.
export TILE_INSERTION_FILE = $(TILE_VIEWS)/rtu_tile_insertion_SS.txt
export TILE_CLOCK_BUFFER = BUFx2_ASAP7_75t_L
export TILE_CLOCK_TARGET = u_packet_unit.u_issue.beat_* u_packet_unit.g_pair*pair_stall*

# Planned layers, held by the floorplan check
export CORE_UTILIZATION = 0
export ROUTING_LAYERS_PLANNED = M2 M7
export GRID_LAYERS_PLANNED = M1 M2 M5 M8 M9
