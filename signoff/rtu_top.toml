# Muscovite-RTU top level: sign-off configuration that follows the implementation
include = "signoff/rtu_top.limits.toml"
design = "designs/rtu_top.json"
patience = 3

# The routed design goes in as DEF, since the router's own database has a newer schema than the checks read. The
# tile's views are its hand-off folder; -D tile_views=build/rtu_tile names the placed tile's views instead.
[vars]
tile_views = "build/rtu_tile/handoff"
window = "steady"

[files]
synth = "build/rtu_top/synth.v"
def = "build/rtu_top/11_final.def"
gds = "build/rtu_top/rtu_top.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "rtu_tile"
lef = "$tile_views/rtu_tile.lef"
lib = { slow = "$tile_views/rtu_tile_SS.lib", typical = "$tile_views/rtu_tile_TT.lib", fast = "$tile_views/rtu_tile_FF.lib" }
gds = "$tile_views/rtu_tile.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rtu_top_shift.sdc"]

# Drivers and loads of every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Coverage
[[coverage.exclude]]
module = "rtu_ray_state"
text = ["(writers & (writers - 6'd1)) != 6'd0"]
reason = "each writer acts only on rays in its own source states and a ray holds one state, so no input brings two writers onto one ray; the branch only feeds the assertion that checks this"

# Full load is the workload's steady window; -D window=stall gives the stalled window with packets held
[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
