# Ray tile: flow settings by stage

export DESIGN_NAME = rtu_tile
export SDC_FILE = flow/constraints/rtu_tile_func.sdc

# Floorplan
# The core holds the placed cells and the ray table at 58%. Placement adds the clock tree, repair and hold buffers to
# the scan netlist, about 9% of its area once hold is repaired at FF (5% with hold at SS alone). The core is square:
# at 1.3 to 1 the top's band is what the tile rows leave of the die's height, and tiles of 107 x 119 um left it 111 um
# high and the top's logic at 81% with a congested route, where square ones give it about 141 um.
export CORE_UTILIZATION = 58
export PLACE_GROWTH = 1.09
export CORE_ASPECT_RATIO = 1.0
export CORE_MARGIN = 1.08
export PLACE_SITE = asap7sc7p5t

# Macros
# The ray table sits in the corner away from the band, pins (west edge, M4) towards the logic.
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ORIENTATION = R0

# Pins: all on the edge that faces the band
export PIN_EDGE = bottom
export IO_PLACER_V = M5 M3

# Grid
export TAP_DISTANCE = 25
export PDN_PIN_LAYER = M5

# Routing
# Capacity held back on the lower layers leaves room for pin access, which decides the detailed route's time. Hold is
# aimed 5 ps above zero at FF after routing, to cover the 4 to 6 ps that a tile loses in flat timing. Global routes
# read hold about 7 ps better than the extracted wires, so it is repaired to 15 ps there: a repair after detailed
# routing reroutes the changed nets, and one such round left a short at the ray table's pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTE_LAYER_ADJUSTMENTS = M2 0.4 M3 0.3 M4-M5 0.15
export GLOBAL_ROUTE_HOLD_MARGIN = 15
export ROUTED_HOLD_MARGIN = 5
export GLOBAL_ROUTE_ARGS =
export GLOBAL_ROUTE_REPAIRS = design setup hold
export DETAIL_ROUTE_TIME_LIMIT = 0
export ROUTED_REPAIR = 1

# Scan
export SCAN_CHAINS = 8

# Placement
export PLACE_DENSITY = 0.62

# Sources and macro views
RTL = $(TILE_RTL)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib
export SYNTH_BLACKBOXES =

# Planned layers, held by the floorplan check
export ROUTING_LAYERS_PLANNED = M2 M5
export GRID_LAYERS_PLANNED = M1 M2 M5

# Scan enable tree: one buffer for each 8 um square of loads, then coarser
export SCAN_ENABLE_PITCH = 8
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree
export CTS_ARGS =

# SRAM clock: a buffer of its own beside the pin, tapped from a tree net within reach that brings the pin about 40 ps
# ahead of the registers, which covers the macro's 50 ps hold and gives its read paths that time
export SRAM_CLOCK_LEAD = fakeram7_64x256 40
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_PAD = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_REACH = 40
