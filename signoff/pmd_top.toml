include = "signoff/pmd_top.limits.toml"
design = "design.json"
# the top reads flat, and the router and decks run several times a block's time
patience = 2

[files]
synth = "build/pmd_top/flow/results/asap7/pmd_top/base/1_2_yosys.v"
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

# Scan ports carry test data only. In functional mode no chain shifts and nothing samples them, so
# they keep only 50 ps outside. In shift mode the tester keeps 4 ns of the 10 ns period each way.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every other port: the scan ports in functional mode, the clocks, the resets (bounded by
# set_max_delay) and the links in shift mode, which keep their functional delays.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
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

# Static drop. Each tile draws the specification's 10 mW until its own workload runs. The bumps are
# an assumption until the processor's package is known: each rail on a 50 um square pitch, VSS offset
# by a full pitch from VDD, 16 um pads, each pad feeding the M9 straps of its net that run under it.
# The sources below are written by scripts/top_bumps.py from the placed DEF (make bumps-top).
[power]
macro_mw.pmd_tile = 10.0
# VDD: 35 bumps, 16 um pads, 50 um pitch
sources.VDD = [["M9", 28.600, 17.000], ["M9", 28.600, 19.000], ["M9", 28.600, 21.000], ["M9", 28.600, 23.000], ["M9", 28.600, 25.000], ["M9", 28.600, 27.000], ["M9", 28.600, 29.000], ["M9", 28.600, 31.000], ["M9", 28.600, 33.000], ["M9", 76.600, 17.000], ["M9", 76.600, 19.000], ["M9", 76.600, 21.000], ["M9", 76.600, 23.000], ["M9", 76.600, 25.000], ["M9", 76.600, 27.000], ["M9", 76.600, 29.000], ["M9", 76.600, 31.000], ["M9", 76.600, 33.000], ["M9", 124.600, 17.000], ["M9", 124.600, 19.000], ["M9", 124.600, 21.000], ["M9", 124.600, 23.000], ["M9", 124.600, 25.000], ["M9", 124.600, 27.000], ["M9", 124.600, 29.000], ["M9", 124.600, 31.000], ["M9", 124.600, 33.000], ["M9", 172.600, 17.000], ["M9", 172.600, 19.000], ["M9", 172.600, 21.000], ["M9", 172.600, 23.000], ["M9", 172.600, 25.000], ["M9", 172.600, 27.000], ["M9", 172.600, 29.000], ["M9", 172.600, 31.000], ["M9", 172.600, 33.000], ["M9", 220.600, 17.000], ["M9", 220.600, 19.000], ["M9", 220.600, 21.000], ["M9", 220.600, 23.000], ["M9", 220.600, 25.000], ["M9", 220.600, 27.000], ["M9", 220.600, 29.000], ["M9", 220.600, 31.000], ["M9", 220.600, 33.000], ["M9", 28.600, 67.000], ["M9", 28.600, 69.000], ["M9", 28.600, 71.000], ["M9", 28.600, 73.000], ["M9", 28.600, 75.000], ["M9", 28.600, 77.000], ["M9", 28.600, 79.000], ["M9", 28.600, 81.000], ["M9", 28.600, 83.000], ["M9", 76.600, 67.000], ["M9", 76.600, 69.000], ["M9", 76.600, 71.000], ["M9", 76.600, 73.000], ["M9", 76.600, 75.000], ["M9", 76.600, 77.000], ["M9", 76.600, 79.000], ["M9", 76.600, 81.000], ["M9", 76.600, 83.000], ["M9", 124.600, 67.000], ["M9", 124.600, 69.000], ["M9", 124.600, 71.000], ["M9", 124.600, 73.000], ["M9", 124.600, 75.000], ["M9", 124.600, 77.000], ["M9", 124.600, 79.000], ["M9", 124.600, 81.000], ["M9", 124.600, 83.000], ["M9", 172.600, 67.000], ["M9", 172.600, 69.000], ["M9", 172.600, 71.000], ["M9", 172.600, 73.000], ["M9", 172.600, 75.000], ["M9", 172.600, 77.000], ["M9", 172.600, 79.000], ["M9", 172.600, 81.000], ["M9", 172.600, 83.000], ["M9", 220.600, 67.000], ["M9", 220.600, 69.000], ["M9", 220.600, 71.000], ["M9", 220.600, 73.000], ["M9", 220.600, 75.000], ["M9", 220.600, 77.000], ["M9", 220.600, 79.000], ["M9", 220.600, 81.000], ["M9", 220.600, 83.000], ["M9", 28.600, 117.000], ["M9", 28.600, 119.000], ["M9", 28.600, 121.000], ["M9", 28.600, 123.000], ["M9", 28.600, 125.000], ["M9", 28.600, 127.000], ["M9", 28.600, 129.000], ["M9", 28.600, 131.000], ["M9", 28.600, 133.000], ["M9", 76.600, 117.000], ["M9", 76.600, 119.000], ["M9", 76.600, 121.000], ["M9", 76.600, 123.000], ["M9", 76.600, 125.000], ["M9", 76.600, 127.000], ["M9", 76.600, 129.000], ["M9", 76.600, 131.000], ["M9", 76.600, 133.000], ["M9", 124.600, 117.000], ["M9", 124.600, 119.000], ["M9", 124.600, 121.000], ["M9", 124.600, 123.000], ["M9", 124.600, 125.000], ["M9", 124.600, 127.000], ["M9", 124.600, 129.000], ["M9", 124.600, 131.000], ["M9", 124.600, 133.000], ["M9", 172.600, 117.000], ["M9", 172.600, 119.000], ["M9", 172.600, 121.000], ["M9", 172.600, 123.000], ["M9", 172.600, 125.000], ["M9", 172.600, 127.000], ["M9", 172.600, 129.000], ["M9", 172.600, 131.000], ["M9", 172.600, 133.000], ["M9", 220.600, 117.000], ["M9", 220.600, 119.000], ["M9", 220.600, 121.000], ["M9", 220.600, 123.000], ["M9", 220.600, 125.000], ["M9", 220.600, 127.000], ["M9", 220.600, 129.000], ["M9", 220.600, 131.000], ["M9", 220.600, 133.000], ["M9", 28.600, 167.000], ["M9", 28.600, 169.000], ["M9", 28.600, 171.000], ["M9", 28.600, 173.000], ["M9", 28.600, 175.000], ["M9", 28.600, 177.000], ["M9", 28.600, 179.000], ["M9", 28.600, 181.000], ["M9", 28.600, 183.000], ["M9", 76.600, 167.000], ["M9", 76.600, 169.000], ["M9", 76.600, 171.000], ["M9", 76.600, 173.000], ["M9", 76.600, 175.000], ["M9", 76.600, 177.000], ["M9", 76.600, 179.000], ["M9", 76.600, 181.000], ["M9", 76.600, 183.000], ["M9", 124.600, 167.000], ["M9", 124.600, 169.000], ["M9", 124.600, 171.000], ["M9", 124.600, 173.000], ["M9", 124.600, 175.000], ["M9", 124.600, 177.000], ["M9", 124.600, 179.000], ["M9", 124.600, 181.000], ["M9", 124.600, 183.000], ["M9", 172.600, 167.000], ["M9", 172.600, 169.000], ["M9", 172.600, 171.000], ["M9", 172.600, 173.000], ["M9", 172.600, 175.000], ["M9", 172.600, 177.000], ["M9", 172.600, 179.000], ["M9", 172.600, 181.000], ["M9", 172.600, 183.000], ["M9", 220.600, 167.000], ["M9", 220.600, 169.000], ["M9", 220.600, 171.000], ["M9", 220.600, 173.000], ["M9", 220.600, 175.000], ["M9", 220.600, 177.000], ["M9", 220.600, 179.000], ["M9", 220.600, 181.000], ["M9", 220.600, 183.000], ["M9", 28.600, 217.000], ["M9", 28.600, 219.000], ["M9", 28.600, 221.000], ["M9", 28.600, 223.000], ["M9", 28.600, 225.000], ["M9", 28.600, 227.000], ["M9", 28.600, 229.000], ["M9", 28.600, 231.000], ["M9", 28.600, 233.000], ["M9", 76.600, 217.000], ["M9", 76.600, 219.000], ["M9", 76.600, 221.000], ["M9", 76.600, 223.000], ["M9", 76.600, 225.000], ["M9", 76.600, 227.000], ["M9", 76.600, 229.000], ["M9", 76.600, 231.000], ["M9", 76.600, 233.000], ["M9", 124.600, 217.000], ["M9", 124.600, 219.000], ["M9", 124.600, 221.000], ["M9", 124.600, 223.000], ["M9", 124.600, 225.000], ["M9", 124.600, 227.000], ["M9", 124.600, 229.000], ["M9", 124.600, 231.000], ["M9", 124.600, 233.000], ["M9", 172.600, 217.000], ["M9", 172.600, 219.000], ["M9", 172.600, 221.000], ["M9", 172.600, 223.000], ["M9", 172.600, 225.000], ["M9", 172.600, 227.000], ["M9", 172.600, 229.000], ["M9", 172.600, 231.000], ["M9", 172.600, 233.000], ["M9", 220.600, 217.000], ["M9", 220.600, 219.000], ["M9", 220.600, 221.000], ["M9", 220.600, 223.000], ["M9", 220.600, 225.000], ["M9", 220.600, 227.000], ["M9", 220.600, 229.000], ["M9", 220.600, 231.000], ["M9", 220.600, 233.000], ["M9", 28.600, 267.000], ["M9", 28.600, 269.000], ["M9", 28.600, 271.000], ["M9", 28.600, 273.000], ["M9", 28.600, 275.000], ["M9", 28.600, 277.000], ["M9", 28.600, 279.000], ["M9", 28.600, 281.000], ["M9", 28.600, 283.000], ["M9", 76.600, 267.000], ["M9", 76.600, 269.000], ["M9", 76.600, 271.000], ["M9", 76.600, 273.000], ["M9", 76.600, 275.000], ["M9", 76.600, 277.000], ["M9", 76.600, 279.000], ["M9", 76.600, 281.000], ["M9", 76.600, 283.000], ["M9", 124.600, 267.000], ["M9", 124.600, 269.000], ["M9", 124.600, 271.000], ["M9", 124.600, 273.000], ["M9", 124.600, 275.000], ["M9", 124.600, 277.000], ["M9", 124.600, 279.000], ["M9", 124.600, 281.000], ["M9", 124.600, 283.000], ["M9", 172.600, 267.000], ["M9", 172.600, 269.000], ["M9", 172.600, 271.000], ["M9", 172.600, 273.000], ["M9", 172.600, 275.000], ["M9", 172.600, 277.000], ["M9", 172.600, 279.000], ["M9", 172.600, 281.000], ["M9", 172.600, 283.000], ["M9", 220.600, 267.000], ["M9", 220.600, 269.000], ["M9", 220.600, 271.000], ["M9", 220.600, 273.000], ["M9", 220.600, 275.000], ["M9", 220.600, 277.000], ["M9", 220.600, 279.000], ["M9", 220.600, 281.000], ["M9", 220.600, 283.000], ["M9", 28.600, 317.000], ["M9", 28.600, 319.000], ["M9", 28.600, 321.000], ["M9", 28.600, 323.000], ["M9", 28.600, 325.000], ["M9", 28.600, 327.000], ["M9", 28.600, 329.000], ["M9", 28.600, 331.000], ["M9", 28.600, 333.000], ["M9", 76.600, 317.000], ["M9", 76.600, 319.000], ["M9", 76.600, 321.000], ["M9", 76.600, 323.000], ["M9", 76.600, 325.000], ["M9", 76.600, 327.000], ["M9", 76.600, 329.000], ["M9", 76.600, 331.000], ["M9", 76.600, 333.000], ["M9", 124.600, 317.000], ["M9", 124.600, 319.000], ["M9", 124.600, 321.000], ["M9", 124.600, 323.000], ["M9", 124.600, 325.000], ["M9", 124.600, 327.000], ["M9", 124.600, 329.000], ["M9", 124.600, 331.000], ["M9", 124.600, 333.000], ["M9", 172.600, 317.000], ["M9", 172.600, 319.000], ["M9", 172.600, 321.000], ["M9", 172.600, 323.000], ["M9", 172.600, 325.000], ["M9", 172.600, 327.000], ["M9", 172.600, 329.000], ["M9", 172.600, 331.000], ["M9", 172.600, 333.000], ["M9", 220.600, 317.000], ["M9", 220.600, 319.000], ["M9", 220.600, 321.000], ["M9", 220.600, 323.000], ["M9", 220.600, 325.000], ["M9", 220.600, 327.000], ["M9", 220.600, 329.000], ["M9", 220.600, 331.000], ["M9", 220.600, 333.000]]
# VSS: 30 bumps, 16 um pads, 50 um pitch
sources.VSS = [["M9", 50.000, 42.000], ["M9", 50.000, 44.000], ["M9", 50.000, 46.000], ["M9", 50.000, 48.000], ["M9", 50.000, 50.000], ["M9", 50.000, 52.000], ["M9", 50.000, 54.000], ["M9", 50.000, 56.000], ["M9", 50.000, 58.000], ["M9", 98.000, 42.000], ["M9", 98.000, 44.000], ["M9", 98.000, 46.000], ["M9", 98.000, 48.000], ["M9", 98.000, 50.000], ["M9", 98.000, 52.000], ["M9", 98.000, 54.000], ["M9", 98.000, 56.000], ["M9", 98.000, 58.000], ["M9", 146.000, 42.000], ["M9", 146.000, 44.000], ["M9", 146.000, 46.000], ["M9", 146.000, 48.000], ["M9", 146.000, 50.000], ["M9", 146.000, 52.000], ["M9", 146.000, 54.000], ["M9", 146.000, 56.000], ["M9", 146.000, 58.000], ["M9", 206.000, 42.000], ["M9", 206.000, 44.000], ["M9", 206.000, 46.000], ["M9", 206.000, 48.000], ["M9", 206.000, 50.000], ["M9", 206.000, 52.000], ["M9", 206.000, 54.000], ["M9", 206.000, 56.000], ["M9", 206.000, 58.000], ["M9", 194.000, 42.000], ["M9", 194.000, 44.000], ["M9", 194.000, 46.000], ["M9", 194.000, 48.000], ["M9", 194.000, 50.000], ["M9", 194.000, 52.000], ["M9", 194.000, 54.000], ["M9", 194.000, 56.000], ["M9", 194.000, 58.000], ["M9", 254.000, 42.000], ["M9", 254.000, 44.000], ["M9", 254.000, 46.000], ["M9", 254.000, 48.000], ["M9", 254.000, 50.000], ["M9", 254.000, 52.000], ["M9", 254.000, 54.000], ["M9", 254.000, 56.000], ["M9", 254.000, 58.000], ["M9", 50.000, 92.000], ["M9", 50.000, 94.000], ["M9", 50.000, 96.000], ["M9", 50.000, 98.000], ["M9", 50.000, 100.000], ["M9", 50.000, 102.000], ["M9", 50.000, 104.000], ["M9", 50.000, 106.000], ["M9", 50.000, 108.000], ["M9", 98.000, 92.000], ["M9", 98.000, 94.000], ["M9", 98.000, 96.000], ["M9", 98.000, 98.000], ["M9", 98.000, 100.000], ["M9", 98.000, 102.000], ["M9", 98.000, 104.000], ["M9", 98.000, 106.000], ["M9", 98.000, 108.000], ["M9", 146.000, 92.000], ["M9", 146.000, 94.000], ["M9", 146.000, 96.000], ["M9", 146.000, 98.000], ["M9", 146.000, 100.000], ["M9", 146.000, 102.000], ["M9", 146.000, 104.000], ["M9", 146.000, 106.000], ["M9", 146.000, 108.000], ["M9", 206.000, 92.000], ["M9", 206.000, 94.000], ["M9", 206.000, 96.000], ["M9", 206.000, 98.000], ["M9", 206.000, 100.000], ["M9", 206.000, 102.000], ["M9", 206.000, 104.000], ["M9", 206.000, 106.000], ["M9", 206.000, 108.000], ["M9", 194.000, 92.000], ["M9", 194.000, 94.000], ["M9", 194.000, 96.000], ["M9", 194.000, 98.000], ["M9", 194.000, 100.000], ["M9", 194.000, 102.000], ["M9", 194.000, 104.000], ["M9", 194.000, 106.000], ["M9", 194.000, 108.000], ["M9", 254.000, 92.000], ["M9", 254.000, 94.000], ["M9", 254.000, 96.000], ["M9", 254.000, 98.000], ["M9", 254.000, 100.000], ["M9", 254.000, 102.000], ["M9", 254.000, 104.000], ["M9", 254.000, 106.000], ["M9", 254.000, 108.000], ["M9", 50.000, 142.000], ["M9", 50.000, 144.000], ["M9", 50.000, 146.000], ["M9", 50.000, 148.000], ["M9", 50.000, 150.000], ["M9", 50.000, 152.000], ["M9", 50.000, 154.000], ["M9", 50.000, 156.000], ["M9", 50.000, 158.000], ["M9", 98.000, 142.000], ["M9", 98.000, 144.000], ["M9", 98.000, 146.000], ["M9", 98.000, 148.000], ["M9", 98.000, 150.000], ["M9", 98.000, 152.000], ["M9", 98.000, 154.000], ["M9", 98.000, 156.000], ["M9", 98.000, 158.000], ["M9", 146.000, 142.000], ["M9", 146.000, 144.000], ["M9", 146.000, 146.000], ["M9", 146.000, 148.000], ["M9", 146.000, 150.000], ["M9", 146.000, 152.000], ["M9", 146.000, 154.000], ["M9", 146.000, 156.000], ["M9", 146.000, 158.000], ["M9", 206.000, 142.000], ["M9", 206.000, 144.000], ["M9", 206.000, 146.000], ["M9", 206.000, 148.000], ["M9", 206.000, 150.000], ["M9", 206.000, 152.000], ["M9", 206.000, 154.000], ["M9", 206.000, 156.000], ["M9", 206.000, 158.000], ["M9", 194.000, 142.000], ["M9", 194.000, 144.000], ["M9", 194.000, 146.000], ["M9", 194.000, 148.000], ["M9", 194.000, 150.000], ["M9", 194.000, 152.000], ["M9", 194.000, 154.000], ["M9", 194.000, 156.000], ["M9", 194.000, 158.000], ["M9", 254.000, 142.000], ["M9", 254.000, 144.000], ["M9", 254.000, 146.000], ["M9", 254.000, 148.000], ["M9", 254.000, 150.000], ["M9", 254.000, 152.000], ["M9", 254.000, 154.000], ["M9", 254.000, 156.000], ["M9", 254.000, 158.000], ["M9", 50.000, 192.000], ["M9", 50.000, 194.000], ["M9", 50.000, 196.000], ["M9", 50.000, 198.000], ["M9", 50.000, 200.000], ["M9", 50.000, 202.000], ["M9", 50.000, 204.000], ["M9", 50.000, 206.000], ["M9", 50.000, 208.000], ["M9", 98.000, 192.000], ["M9", 98.000, 194.000], ["M9", 98.000, 196.000], ["M9", 98.000, 198.000], ["M9", 98.000, 200.000], ["M9", 98.000, 202.000], ["M9", 98.000, 204.000], ["M9", 98.000, 206.000], ["M9", 98.000, 208.000], ["M9", 146.000, 192.000], ["M9", 146.000, 194.000], ["M9", 146.000, 196.000], ["M9", 146.000, 198.000], ["M9", 146.000, 200.000], ["M9", 146.000, 202.000], ["M9", 146.000, 204.000], ["M9", 146.000, 206.000], ["M9", 146.000, 208.000], ["M9", 206.000, 192.000], ["M9", 206.000, 194.000], ["M9", 206.000, 196.000], ["M9", 206.000, 198.000], ["M9", 206.000, 200.000], ["M9", 206.000, 202.000], ["M9", 206.000, 204.000], ["M9", 206.000, 206.000], ["M9", 206.000, 208.000], ["M9", 194.000, 192.000], ["M9", 194.000, 194.000], ["M9", 194.000, 196.000], ["M9", 194.000, 198.000], ["M9", 194.000, 200.000], ["M9", 194.000, 202.000], ["M9", 194.000, 204.000], ["M9", 194.000, 206.000], ["M9", 194.000, 208.000], ["M9", 254.000, 192.000], ["M9", 254.000, 194.000], ["M9", 254.000, 196.000], ["M9", 254.000, 198.000], ["M9", 254.000, 200.000], ["M9", 254.000, 202.000], ["M9", 254.000, 204.000], ["M9", 254.000, 206.000], ["M9", 254.000, 208.000], ["M9", 50.000, 242.000], ["M9", 50.000, 244.000], ["M9", 50.000, 246.000], ["M9", 50.000, 248.000], ["M9", 50.000, 250.000], ["M9", 50.000, 252.000], ["M9", 50.000, 254.000], ["M9", 50.000, 256.000], ["M9", 50.000, 258.000], ["M9", 98.000, 242.000], ["M9", 98.000, 244.000], ["M9", 98.000, 246.000], ["M9", 98.000, 248.000], ["M9", 98.000, 250.000], ["M9", 98.000, 252.000], ["M9", 98.000, 254.000], ["M9", 98.000, 256.000], ["M9", 98.000, 258.000], ["M9", 146.000, 242.000], ["M9", 146.000, 244.000], ["M9", 146.000, 246.000], ["M9", 146.000, 248.000], ["M9", 146.000, 250.000], ["M9", 146.000, 252.000], ["M9", 146.000, 254.000], ["M9", 146.000, 256.000], ["M9", 146.000, 258.000], ["M9", 206.000, 242.000], ["M9", 206.000, 244.000], ["M9", 206.000, 246.000], ["M9", 206.000, 248.000], ["M9", 206.000, 250.000], ["M9", 206.000, 252.000], ["M9", 206.000, 254.000], ["M9", 206.000, 256.000], ["M9", 206.000, 258.000], ["M9", 194.000, 242.000], ["M9", 194.000, 244.000], ["M9", 194.000, 246.000], ["M9", 194.000, 248.000], ["M9", 194.000, 250.000], ["M9", 194.000, 252.000], ["M9", 194.000, 254.000], ["M9", 194.000, 256.000], ["M9", 194.000, 258.000], ["M9", 254.000, 242.000], ["M9", 254.000, 244.000], ["M9", 254.000, 246.000], ["M9", 254.000, 248.000], ["M9", 254.000, 250.000], ["M9", 254.000, 252.000], ["M9", 254.000, 254.000], ["M9", 254.000, 256.000], ["M9", 254.000, 258.000], ["M9", 50.000, 292.000], ["M9", 50.000, 294.000], ["M9", 50.000, 296.000], ["M9", 50.000, 298.000], ["M9", 50.000, 300.000], ["M9", 50.000, 302.000], ["M9", 50.000, 304.000], ["M9", 50.000, 306.000], ["M9", 50.000, 308.000], ["M9", 98.000, 292.000], ["M9", 98.000, 294.000], ["M9", 98.000, 296.000], ["M9", 98.000, 298.000], ["M9", 98.000, 300.000], ["M9", 98.000, 302.000], ["M9", 98.000, 304.000], ["M9", 98.000, 306.000], ["M9", 98.000, 308.000], ["M9", 146.000, 292.000], ["M9", 146.000, 294.000], ["M9", 146.000, 296.000], ["M9", 146.000, 298.000], ["M9", 146.000, 300.000], ["M9", 146.000, 302.000], ["M9", 146.000, 304.000], ["M9", 146.000, 306.000], ["M9", 146.000, 308.000], ["M9", 206.000, 292.000], ["M9", 206.000, 294.000], ["M9", 206.000, 296.000], ["M9", 206.000, 298.000], ["M9", 206.000, 300.000], ["M9", 206.000, 302.000], ["M9", 206.000, 304.000], ["M9", 206.000, 306.000], ["M9", 206.000, 308.000], ["M9", 194.000, 292.000], ["M9", 194.000, 294.000], ["M9", 194.000, 296.000], ["M9", 194.000, 298.000], ["M9", 194.000, 300.000], ["M9", 194.000, 302.000], ["M9", 194.000, 304.000], ["M9", 194.000, 306.000], ["M9", 194.000, 308.000], ["M9", 254.000, 292.000], ["M9", 254.000, 294.000], ["M9", 254.000, 296.000], ["M9", 254.000, 298.000], ["M9", 254.000, 300.000], ["M9", 254.000, 302.000], ["M9", 254.000, 304.000], ["M9", 254.000, 306.000], ["M9", 254.000, 308.000]]
