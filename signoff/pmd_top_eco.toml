include = ["signoff/pmd_top.limits.toml", "signoff/pmd_top.common.toml"]
design = "designs/pmd_top_eco.json"

# the patched RTL's netlist, and the ECO layout made from 1.1's routed top
[files]
synth = "$eco_build/synth/pmd_top.v"
def = "$eco_build/flow/results/asap7/pmd_top/base/6_final.def"
gds = "$eco_build/flow/results/asap7/pmd_top/base/6_final.gds"

[vars]
build = "build/pmd_top"
eco_build = "build/eco"
tile_build = "build/pmd_tile"

# the workload's readout stream and timing are those of 1.1, so its power window is too
[power]
workload = "+test=workload +seed=1 +cases=build/eco/src/tests/cases"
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

# Ports, pins, outline, every placed cell and the clock tree are those of 1.1's routed top. The ECO
# adds the node's registers as new sinks of the tree, each on a leaf near it, and removes the gates of
# the old cones of the sixteen rewired registers, which nothing reads any more (listed by name). The
# fill cells that new cells replace are not counted by the check.
[frozen]
start = "$build/flow/results/asap7/pmd_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_readout.b_node*", "u_readout.c_node*", "u_readout.d_node*", "u_readout.e_node*", "u_readout.f_node*",
  "u_readout.g_node*", "u_readout.brick_node*",
  "hold139442", "u_readout._08393_", "u_readout._08397_", "u_readout._08401_",
  "u_readout._08405_", "u_readout._08409_", "u_readout._08413_", "u_readout._08385_",
  "hold139588", "u_readout._08392_", "rebuffer129976", "hold137911",
  "hold139324", "u_readout._08384_", "u_readout._08389_", "rebuffer134069",
  "u_readout._08404_", "max_length122272", "u_readout._08388_", "u_readout._08391_",
  "u_readout._08400_", "hold137912", "u_readout._08383_", "load_slew122269",
  "hold139203", "u_readout._08412_", "u_readout._08387_", "u_readout._08390_",
  "u_readout._08399_", "u_readout._08408_", "u_readout._08382_", "u_readout._08396_",
  "u_readout._08403_", "u_readout._08411_", "u_readout._08386_", "u_readout._08398_",
  "u_readout._08407_", "u_readout._08395_", "u_readout._08402_", "u_readout._08410_",
  "u_readout._08406_", "u_readout._08394_"]
reason = "the *_node registers are the new sinks of the clock tree that the change adds; the other names are the gates and repair buffers of the old cones of rd_data[106:99] and skid_word[106:99], which the new cones replace and nothing else reads"

# The ECO's own bounds, from its plan and its trial routes on 1.1's routed top. The first trial added
# 419 cells and rerouted 887 nets, and left 15 pins over the slew limit on long new nets; the second
# buffered every new net's far loads and gave 570 cells and 1,052 nets.
[[goal]]
figure = "cells_moved"
max = 0

# 112 registers, 157 gates of their cones, and buffers: beside registers whose new loads lie far off,
# behind copied gates with long nets, on chain links, before far loads of new nets, and for hold
[[goal]]
figure = "cells_added"
max = 600

# the old cones' gates and buffers
[[goal]]
figure = "cells_removed"
max = 42

# The nets whose pins changed (773 in the second trial), and the neighbours and clock leaves that the
# router rips up to reach them (279 more), with room for 150 more of those.
[[goal]]
figure = "nets_rerouted"
max = 1200
