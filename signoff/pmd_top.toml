include = "signoff/pmd_top.limits.toml"
design = "design.json"

[files]
synth = "build/pmd_top/synth/pmd_top.v"
def = "build/pmd_top/flow/results/asap7/pmd_top/base/6_final.def"
gds = "build/pmd_top/flow/results/asap7/pmd_top/base/6_final.gds"

# memories, with overwriting models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# hardened tile
[[macro]]
name = "pmd_tile"
lef = "build/pmd_tile/views/pmd_tile.lef"
gds = "build/pmd_tile/flow/results/asap7/pmd_tile/base/6_final.gds"
lib = { slow = "build/pmd_tile/views/pmd_tile_slow.lib", typical = "build/pmd_tile/views/pmd_tile_typical.lib", fast = "build/pmd_tile/views/pmd_tile_fast.lib" }

# scan, clock and reset ports, and every port in shift mode, which the specification leaves open
[[timing.port]]
name = "*"
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/pmd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmd_top.shift.sdc"]

# status synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_regs.u_core_reset_sync.first*"]
reason = "the APB side reads the core reset as a status bit (CORE_RESET) through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_pass_control.u_apb_reset_sync.first*"]
reason = "the core sees the APB reset through a two-flop synchronizer, so that it drops a request that the reset cancelled"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a pmd_sync reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift, and no chain leaves its clock domain"

# command handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request*"]
reason = "the command request is held until it is acknowledged and reaches the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pass_control.command_acknowledge*"]
reason = "the acknowledge is held until the request falls and reaches the APB side through a two-flop synchronizer"

# qualified captures
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_code*", "u_apb_regs.command_shift*"]
reason = "code and shift are held with the request and copied by the core only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_pass_control.stall_count*", "u_feeder.dropped_count*"]
reason = "the counts hold still after a deposit pass and are copied by the APB side on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL drives the scan outputs low"
