# Muscovite-RTU ray tile: sign-off configuration that follows the implementation
include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

# The routed design goes in as DEF, since the router's own database has a newer schema than the checks read
[files]
synth = "build/rtu_tile/synth.v"
def = "build/rtu_tile/11_final.def"
gds = "build/rtu_tile/rtu_tile.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/rtu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rtu_tile_shift.sdc"]

# Port budgets of the tile, from the specification's section on budgets across the levels
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.311]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Macros of the rest of the top, which the bench simulates around the tile
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The tile's own bench: thousands of child tests against the reference model, stalls, writes and resets at the pins
[[extra_bench]]
top = "rtu_tile_tb"
files = ["model/rtu_model_pkg.sv", "tb/rtu_tile_tb.sv"]
plusargs = ["+test=arith +seed=1", "+test=arith +seed=2", "+test=ranges +seed=6", "+test=ranges +seed=7", "+test=ranges +seed=8", "+test=ranges +seed=9", "+test=stalls +seed=3", "+test=writes +seed=4", "+test=reset +seed=5"]

# Full load is the workload's steady window; -D window=stall gives the stalled window with packets held
[vars]
window = "steady"

[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
