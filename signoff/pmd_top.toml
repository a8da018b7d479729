include = ["signoff/pmd_top.limits.toml", "signoff/pmd_top.common.toml"]
design = "design.json"

[files]
synth = "$build/flow/results/asap7/pmd_top/base/1_2_yosys.v"
def = "$build/flow/results/asap7/pmd_top/base/6_final.def"
gds = "$build/flow/results/asap7/pmd_top/base/6_final.gds"

[vars]
build = "build/pmd_top"
tile_build = "build/pmd_tile"

# sign-off power in the workload's throughput window, 2,048 cycles from the 64th after the first
# record; make gate-duty checks these times against the testbench
[power]
workload = "+test=workload +seed=1"
from_ns = 510.235
to_ns = 2437.403
# Each tile draws its own sign-off power in the deposit window, rounded up to the next 0.5 mW as the
# specification asks (9.51 mW in the gated tile's sign-off).
macro_mw.pmd_tile = 10.0

# constraints by mode
[[mode]]
name = "func"
sdc = ["constraints/pmd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmd_top.shift.sdc"]
