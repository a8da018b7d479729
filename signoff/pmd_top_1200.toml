include = ["signoff/pmd_top_1200.limits.toml", "signoff/pmd_top.common.toml"]
design = "designs/pmd_top_1200.json"

[files]
synth = "$build/flow/results/asap7/pmd_top/base/1_2_yosys.v"
def = "$build/flow/results/asap7/pmd_top/base/6_final.def"
gds = "$build/flow/results/asap7/pmd_top/base/6_final.gds"

# the layout of the timing ECO, the last stage of the grade's top (make eco-top-1200)
[vars]
build = "build/pmd_top_1200/eco"
tile_build = "build/pmd_tile_1200"

# sign-off power in the workload's throughput window at 833 ps, 2,048 cycles from the 64th after the
# first record, as the workload run with the window monitor gave it
[power]
workload = "+test=workload +seed=1 +cases=build/eco/src/tests/cases"
from_ns = 473.357
to_ns = 2179.341
# Each tile draws its own sign-off power in the deposit window, rounded up to the next 0.5 mW: the
# grade's tile of revision B (T3) drew 11.44 mW in its sign-off.
macro_mw.pmd_tile = 11.5

# constraints by mode
[[mode]]
name = "func"
sdc = ["constraints/pmd_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmd_top_1200.shift.sdc"]
