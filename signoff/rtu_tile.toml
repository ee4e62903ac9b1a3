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
files = ["model/rtu_model_pkg.sv", "tb/rtu_tb_pkg.sv", "tb/rtu_tile_tb.sv"]
plusargs = ["+test=arith +seed=1", "+test=arith +seed=2", "+test=ranges +seed=6", "+test=ranges +seed=7", "+test=ranges +seed=8", "+test=ranges +seed=9", "+test=stalls +seed=3", "+test=writes +seed=4", "+test=reset +seed=5"]

# Full load is the workload's steady window; -D window=stall gives the stalled window with packets held, and
# -D workload=... another run of the workload (make target-stalled-power takes the low state's full load so)
[vars]
window = "steady"
workload = "test=workload"

[power]
workload = "${workload}"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# Node bits 384 to 511 and 896 to 1023 are reserved in the node format, so the tile reads bits 0 to 383 of each beat
[[allow]]
what = "unread_input"
names = ["beat_data[384]", "beat_data[385]", "beat_data[386]", "beat_data[387]", "beat_data[388]", "beat_data[389]", "beat_data[390]", "beat_data[391]", "beat_data[392]", "beat_data[393]", "beat_data[394]", "beat_data[395]", "beat_data[396]", "beat_data[397]", "beat_data[398]", "beat_data[399]", "beat_data[400]", "beat_data[401]", "beat_data[402]", "beat_data[403]", "beat_data[404]", "beat_data[405]", "beat_data[406]", "beat_data[407]", "beat_data[408]", "beat_data[409]", "beat_data[410]", "beat_data[411]", "beat_data[412]", "beat_data[413]", "beat_data[414]", "beat_data[415]", "beat_data[416]", "beat_data[417]", "beat_data[418]", "beat_data[419]", "beat_data[420]", "beat_data[421]", "beat_data[422]", "beat_data[423]", "beat_data[424]", "beat_data[425]", "beat_data[426]", "beat_data[427]", "beat_data[428]", "beat_data[429]", "beat_data[430]", "beat_data[431]", "beat_data[432]", "beat_data[433]", "beat_data[434]", "beat_data[435]", "beat_data[436]", "beat_data[437]", "beat_data[438]", "beat_data[439]", "beat_data[440]", "beat_data[441]", "beat_data[442]", "beat_data[443]", "beat_data[444]", "beat_data[445]", "beat_data[446]", "beat_data[447]", "beat_data[448]", "beat_data[449]", "beat_data[450]", "beat_data[451]", "beat_data[452]", "beat_data[453]", "beat_data[454]", "beat_data[455]", "beat_data[456]", "beat_data[457]", "beat_data[458]", "beat_data[459]", "beat_data[460]", "beat_data[461]", "beat_data[462]", "beat_data[463]", "beat_data[464]", "beat_data[465]", "beat_data[466]", "beat_data[467]", "beat_data[468]", "beat_data[469]", "beat_data[470]", "beat_data[471]", "beat_data[472]", "beat_data[473]", "beat_data[474]", "beat_data[475]", "beat_data[476]", "beat_data[477]", "beat_data[478]", "beat_data[479]", "beat_data[480]", "beat_data[481]", "beat_data[482]", "beat_data[483]", "beat_data[484]", "beat_data[485]", "beat_data[486]", "beat_data[487]", "beat_data[488]", "beat_data[489]", "beat_data[490]", "beat_data[491]", "beat_data[492]", "beat_data[493]", "beat_data[494]", "beat_data[495]", "beat_data[496]", "beat_data[497]", "beat_data[498]", "beat_data[499]", "beat_data[500]", "beat_data[501]", "beat_data[502]", "beat_data[503]", "beat_data[504]", "beat_data[505]", "beat_data[506]", "beat_data[507]", "beat_data[508]", "beat_data[509]", "beat_data[510]", "beat_data[511]"]
reason = "bits 384 to 511 of each beat carry the node's reserved fields (node bits 511:384 and 1023:896)"
