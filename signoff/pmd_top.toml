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
