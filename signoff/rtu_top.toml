# Muscovite-RTU top level: sign-off configuration that follows the implementation
include = "signoff/rtu_top.limits.toml"
design = "designs/rtu_top.json"
patience = 3

# The routed design goes in as DEF, since the router's own database has a newer schema than the checks read. The
# tile's views are its hand-off folder; -D tile_views=build/rtu_tile names the placed tile's views instead.
[vars]
tile_views = "build/rtu_tile/handoff"
window = "steady"
workload = "test=workload"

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
hold = { scan_en = 0, "rtu_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, through the tiles' scan_in pins, which the RTL ties low; a tile reads them only while scan_en is 1, as its own equivalence shows with its scan_in ports left free, so the top is compared with them held low"

# Coverage
[[coverage.exclude]]
module = "rtu_ray_state"
text = ["(writers & (writers - 6'd1)) != 6'd0"]
reason = "each writer acts only on rays in its own source states and a ray holds one state, so no input brings two writers onto one ray; the branch only feeds the assertion that checks this"

# Full load is the workload's steady window; -D window=stall gives the stalled window with packets held, and
# -D workload=... another run of the workload (make target-stalled-power takes the low state's full load so)
[power]
workload = "${workload}"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# Fields that the port formats fix or leave unused (interface specification, sections Ray done, Leaf port, t_max
# update and Registers)
[[allow]]
what = "constant_output"
names = ["done_data[11]", "done_data[12]", "done_data[13]", "done_data[14]", "done_data[15]", "done_data[16]", "done_data[17]", "done_data[18]", "done_data[19]", "done_data[20]", "done_data[21]", "done_data[22]", "done_data[23]", "done_data[24]", "done_data[25]", "done_data[26]", "done_data[27]", "done_data[28]", "done_data[29]", "done_data[30]", "done_data[31]", "leaf_data[41]", "leaf_data[42]", "leaf_data[43]", "leaf_data[44]", "leaf_data[45]", "leaf_data[46]", "leaf_data[47]", "leaf_data[48]", "leaf_data[49]", "leaf_data[50]", "leaf_data[51]", "leaf_data[52]", "leaf_data[53]", "leaf_data[54]", "leaf_data[55]", "leaf_data[56]", "leaf_data[57]", "leaf_data[58]", "leaf_data[59]", "leaf_data[60]", "leaf_data[61]", "leaf_data[62]", "leaf_data[63]"]
reason = "the upper fields of the done and leaf reports are zero by the port formats"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "tmax_data[42]", "tmax_data[43]", "tmax_data[44]", "tmax_data[45]", "tmax_data[46]", "tmax_data[47]"]
reason = "word accesses only, no burst or protection handling, no register field in bits 6 to 1, and the t_max update's bits 47 to 42 are ignored by its format"

# Crossings between clk, hclk and the asynchronous resets (specification, section Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_settings.u_handshake.acknowledge", "u_control.u_settings.u_handshake.request", "u_control.u_status.u_handshake.acknowledge", "u_control.u_status.u_handshake.request"]
reason = "the request and acknowledge levels of the two four-phase handshakes, each through rtu_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_control.u_fabric_reset.first_stage", "u_control.u_fabric_reset.second_stage"]
reason = "the fabric reset, asserted asynchronously and released through rtu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_compute_reset.first_stage", "u_control.u_compute_reset.second_stage", "u_control.u_tile_reset.first_stage", "u_control.u_tile_reset.second_stage"]
reason = "the compute reset, asserted asynchronously and released through rtu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_control.u_compute_reset.second_stage"]
reason = "the synchronized compute reset, read in the hclk domain for the status bit through rtu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status.u_handshake.held_data"]
to = ["u_control.u_status.counter_copies", "u_control.u_status.status_busy", "u_control.u_status.status_fill", "u_control.u_status.status_invalidate"]
reason = "status and counters held by the clk side while the synchronized request is up, taken on the hclk side under it"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_settings.u_handshake.held_data"]
to = ["u_control.u_settings.cfg_bvh_base", "u_control.u_settings.cfg_enable", "u_control.u_settings.cfg_invalidate"]
reason = "settings held by the hclk side while the synchronized request is up, taken on the clk side under it"
