include = "signoff/pmd_tile_1200.limits.toml"
design = "designs/pmd_tile_1200.json"

[files]
synth = "$build/synth/pmd_tile.v"
def = "$build/flow/results/asap7/pmd_tile/base/6_final.def"
gds = "$build/flow/results/asap7/pmd_tile/base/6_final.gds"

# memories of the top's testbench, with overwriting models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# the tile's own ports: idle flag, credits and flush beats against the model
[[extra_bench]]
top = "pmd_tile_tb"
files = ["build/eco/src/tb/pmd_tile_tb.sv"]
plusargs = ["+test=stream +seed=1", "+test=steady +seed=2", "+test=reset +seed=3"]

[[mode]]
name = "func"
sdc = ["constraints/pmd_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmd_tile_1200.shift.sdc"]

# ports face registers of the top in the channels, which keep 30% of the period as in the base
[[timing.port]]
name = "*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are added by the layout flow; the RTL drives scan_out low"

[vars]
build = "build/pmd_tile_1200"

# sign-off power in the workload's throughput window at 833 ps, 2,048 cycles from the 64th after the
# first record, as the workload run with the window monitor gave it
[power]
workload = "+test=workload +seed=1 +cases=build/eco/src/tests/cases"
from_ns = 473.357
to_ns = 2179.341
