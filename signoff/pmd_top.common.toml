# the top reads flat, and the router and decks run several times a block's time
patience = 2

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
lef = "$tile_build/views/pmd_tile.lef"
gds = "$tile_build/flow/results/asap7/pmd_tile/base/6_final.gds"
lib = { slow = "$tile_build/views/pmd_tile_slow.lib", typical = "$tile_build/views/pmd_tile_typical.lib", fast = "$tile_build/views/pmd_tile_fast.lib" }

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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n clears the twenty reset synchronizers of the core's tiles and units, and the one in the APB registers that shows the core reset as CORE_RESET, and reaches nothing else"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "presetn clears the APB reset synchronizer, and the one in the pass control that holds off a new pass during an APB reset, and reaches nothing else"

# command handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request"]
reason = "the request is held until it is acknowledged and reaches the core through a two-flop synchronizer without reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pass_control.command_acknowledge"]
reason = "the acknowledge is held until the request falls and reaches the APB side through a two-flop synchronizer without reset"

# qualified captures
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_code", "u_apb_regs.command_shift"]
reason = "code and shift stay still from the command write until the core accepts, since a CONFIG write is refused while busy and, with the core clock at 2 ns or faster, the core accepts before the next pclk edge, the first at which an APB reset could clear them; the core takes them only in the cycle that it accepts the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_pass_control.stall_low", "u_pass_control.stall_high", "u_pass_control.stall_full", "u_feeder.dropped_count"]
reason = "the core holds both counts from the end of a deposit pass until it accepts the next command, and the APB side copies them only in the cycle that it sees the synchronized acknowledge fall"

[[crossing]]
scheme = "qualified"
from = ["u_pass_control.deposit_pass"]
reason = "deposit_pass is set with the acknowledge and held until the next accepted command, and the APB side reads it only in the cycle that it sees the synchronized acknowledge fall"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface ignores bits 31:2 of a CMD write and bits 31:5 of a CONFIG write, so no register reads write data above bit 4"

[[allow]]
what = "unread_input"
names = ["part_data0[105]", "part_data0[106]", "part_data0[107]", "part_data0[108]", "part_data0[109]", "part_data0[110]", "part_data0[111]", "part_data1[105]", "part_data1[106]", "part_data1[107]", "part_data1[108]", "part_data1[109]", "part_data1[110]", "part_data1[111]"]
reason = "bits 111:105 of a particle record are reserved and ignored, as the interface gives the record"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, and the RTL drives the scan outputs low"

# Static drop. Each top's configuration charges the tile's own load. The bumps are an assumption until
# the processor's package is known: each rail on a 50 um square pitch, VSS offset by a full pitch from
# VDD, 16 um pads, each pad feeding the M9 straps of its net that run under it. The sources below are
# written by scripts/top_bumps.py from the placed DEF (make bumps-top).
[power]
# VDD: 35 bumps, 16 um pads, 50 um pitch
sources.VDD = [["M9", 28.000, 17.000], ["M9", 28.000, 19.000], ["M9", 28.000, 21.000], ["M9", 28.000, 23.000], ["M9", 28.000, 25.000], ["M9", 28.000, 27.000], ["M9", 28.000, 29.000], ["M9", 28.000, 31.000], ["M9", 28.000, 33.000], ["M9", 22.000, 17.000], ["M9", 22.000, 19.000], ["M9", 22.000, 21.000], ["M9", 22.000, 23.000], ["M9", 22.000, 25.000], ["M9", 22.000, 27.000], ["M9", 22.000, 29.000], ["M9", 22.000, 31.000], ["M9", 22.000, 33.000], ["M9", 82.000, 17.000], ["M9", 82.000, 19.000], ["M9", 82.000, 21.000], ["M9", 82.000, 23.000], ["M9", 82.000, 25.000], ["M9", 82.000, 27.000], ["M9", 82.000, 29.000], ["M9", 82.000, 31.000], ["M9", 82.000, 33.000], ["M9", 76.000, 17.000], ["M9", 76.000, 19.000], ["M9", 76.000, 21.000], ["M9", 76.000, 23.000], ["M9", 76.000, 25.000], ["M9", 76.000, 27.000], ["M9", 76.000, 29.000], ["M9", 76.000, 31.000], ["M9", 76.000, 33.000], ["M9", 70.000, 17.000], ["M9", 70.000, 19.000], ["M9", 70.000, 21.000], ["M9", 70.000, 23.000], ["M9", 70.000, 25.000], ["M9", 70.000, 27.000], ["M9", 70.000, 29.000], ["M9", 70.000, 31.000], ["M9", 70.000, 33.000], ["M9", 130.000, 17.000], ["M9", 130.000, 19.000], ["M9", 130.000, 21.000], ["M9", 130.000, 23.000], ["M9", 130.000, 25.000], ["M9", 130.000, 27.000], ["M9", 130.000, 29.000], ["M9", 130.000, 31.000], ["M9", 130.000, 33.000], ["M9", 124.000, 17.000], ["M9", 124.000, 19.000], ["M9", 124.000, 21.000], ["M9", 124.000, 23.000], ["M9", 124.000, 25.000], ["M9", 124.000, 27.000], ["M9", 124.000, 29.000], ["M9", 124.000, 31.000], ["M9", 124.000, 33.000], ["M9", 118.000, 17.000], ["M9", 118.000, 19.000], ["M9", 118.000, 21.000], ["M9", 118.000, 23.000], ["M9", 118.000, 25.000], ["M9", 118.000, 27.000], ["M9", 118.000, 29.000], ["M9", 118.000, 31.000], ["M9", 118.000, 33.000], ["M9", 178.000, 17.000], ["M9", 178.000, 19.000], ["M9", 178.000, 21.000], ["M9", 178.000, 23.000], ["M9", 178.000, 25.000], ["M9", 178.000, 27.000], ["M9", 178.000, 29.000], ["M9", 178.000, 31.000], ["M9", 178.000, 33.000], ["M9", 172.000, 17.000], ["M9", 172.000, 19.000], ["M9", 172.000, 21.000], ["M9", 172.000, 23.000], ["M9", 172.000, 25.000], ["M9", 172.000, 27.000], ["M9", 172.000, 29.000], ["M9", 172.000, 31.000], ["M9", 172.000, 33.000], ["M9", 232.000, 17.000], ["M9", 232.000, 19.000], ["M9", 232.000, 21.000], ["M9", 232.000, 23.000], ["M9", 232.000, 25.000], ["M9", 232.000, 27.000], ["M9", 232.000, 29.000], ["M9", 232.000, 31.000], ["M9", 232.000, 33.000], ["M9", 226.000, 17.000], ["M9", 226.000, 19.000], ["M9", 226.000, 21.000], ["M9", 226.000, 23.000], ["M9", 226.000, 25.000], ["M9", 226.000, 27.000], ["M9", 226.000, 29.000], ["M9", 226.000, 31.000], ["M9", 226.000, 33.000], ["M9", 220.000, 17.000], ["M9", 220.000, 19.000], ["M9", 220.000, 21.000], ["M9", 220.000, 23.000], ["M9", 220.000, 25.000], ["M9", 220.000, 27.000], ["M9", 220.000, 29.000], ["M9", 220.000, 31.000], ["M9", 220.000, 33.000], ["M9", 28.000, 67.000], ["M9", 28.000, 69.000], ["M9", 28.000, 71.000], ["M9", 28.000, 73.000], ["M9", 28.000, 75.000], ["M9", 28.000, 77.000], ["M9", 28.000, 79.000], ["M9", 28.000, 81.000], ["M9", 28.000, 83.000], ["M9", 22.000, 67.000], ["M9", 22.000, 69.000], ["M9", 22.000, 71.000], ["M9", 22.000, 73.000], ["M9", 22.000, 75.000], ["M9", 22.000, 77.000], ["M9", 22.000, 79.000], ["M9", 22.000, 81.000], ["M9", 22.000, 83.000], ["M9", 82.000, 67.000], ["M9", 82.000, 69.000], ["M9", 82.000, 71.000], ["M9", 82.000, 73.000], ["M9", 82.000, 75.000], ["M9", 82.000, 77.000], ["M9", 82.000, 79.000], ["M9", 82.000, 81.000], ["M9", 82.000, 83.000], ["M9", 76.000, 67.000], ["M9", 76.000, 69.000], ["M9", 76.000, 71.000], ["M9", 76.000, 73.000], ["M9", 76.000, 75.000], ["M9", 76.000, 77.000], ["M9", 76.000, 79.000], ["M9", 76.000, 81.000], ["M9", 76.000, 83.000], ["M9", 70.000, 67.000], ["M9", 70.000, 69.000], ["M9", 70.000, 71.000], ["M9", 70.000, 73.000], ["M9", 70.000, 75.000], ["M9", 70.000, 77.000], ["M9", 70.000, 79.000], ["M9", 70.000, 81.000], ["M9", 70.000, 83.000], ["M9", 130.000, 67.000], ["M9", 130.000, 69.000], ["M9", 130.000, 71.000], ["M9", 130.000, 73.000], ["M9", 130.000, 75.000], ["M9", 130.000, 77.000], ["M9", 130.000, 79.000], ["M9", 130.000, 81.000], ["M9", 130.000, 83.000], ["M9", 124.000, 67.000], ["M9", 124.000, 69.000], ["M9", 124.000, 71.000], ["M9", 124.000, 73.000], ["M9", 124.000, 75.000], ["M9", 124.000, 77.000], ["M9", 124.000, 79.000], ["M9", 124.000, 81.000], ["M9", 124.000, 83.000], ["M9", 118.000, 67.000], ["M9", 118.000, 69.000], ["M9", 118.000, 71.000], ["M9", 118.000, 73.000], ["M9", 118.000, 75.000], ["M9", 118.000, 77.000], ["M9", 118.000, 79.000], ["M9", 118.000, 81.000], ["M9", 118.000, 83.000], ["M9", 178.000, 67.000], ["M9", 178.000, 69.000], ["M9", 178.000, 71.000], ["M9", 178.000, 73.000], ["M9", 178.000, 75.000], ["M9", 178.000, 77.000], ["M9", 178.000, 79.000], ["M9", 178.000, 81.000], ["M9", 178.000, 83.000], ["M9", 172.000, 67.000], ["M9", 172.000, 69.000], ["M9", 172.000, 71.000], ["M9", 172.000, 73.000], ["M9", 172.000, 75.000], ["M9", 172.000, 77.000], ["M9", 172.000, 79.000], ["M9", 172.000, 81.000], ["M9", 172.000, 83.000], ["M9", 232.000, 67.000], ["M9", 232.000, 69.000], ["M9", 232.000, 71.000], ["M9", 232.000, 73.000], ["M9", 232.000, 75.000], ["M9", 232.000, 77.000], ["M9", 232.000, 79.000], ["M9", 232.000, 81.000], ["M9", 232.000, 83.000], ["M9", 226.000, 67.000], ["M9", 226.000, 69.000], ["M9", 226.000, 71.000], ["M9", 226.000, 73.000], ["M9", 226.000, 75.000], ["M9", 226.000, 77.000], ["M9", 226.000, 79.000], ["M9", 226.000, 81.000], ["M9", 226.000, 83.000], ["M9", 220.000, 67.000], ["M9", 220.000, 69.000], ["M9", 220.000, 71.000], ["M9", 220.000, 73.000], ["M9", 220.000, 75.000], ["M9", 220.000, 77.000], ["M9", 220.000, 79.000], ["M9", 220.000, 81.000], ["M9", 220.000, 83.000], ["M9", 28.000, 117.000], ["M9", 28.000, 119.000], ["M9", 28.000, 121.000], ["M9", 28.000, 123.000], ["M9", 28.000, 125.000], ["M9", 28.000, 127.000], ["M9", 28.000, 129.000], ["M9", 28.000, 131.000], ["M9", 28.000, 133.000], ["M9", 22.000, 117.000], ["M9", 22.000, 119.000], ["M9", 22.000, 121.000], ["M9", 22.000, 123.000], ["M9", 22.000, 125.000], ["M9", 22.000, 127.000], ["M9", 22.000, 129.000], ["M9", 22.000, 131.000], ["M9", 22.000, 133.000], ["M9", 82.000, 117.000], ["M9", 82.000, 119.000], ["M9", 82.000, 121.000], ["M9", 82.000, 123.000], ["M9", 82.000, 125.000], ["M9", 82.000, 127.000], ["M9", 82.000, 129.000], ["M9", 82.000, 131.000], ["M9", 82.000, 133.000], ["M9", 76.000, 117.000], ["M9", 76.000, 119.000], ["M9", 76.000, 121.000], ["M9", 76.000, 123.000], ["M9", 76.000, 125.000], ["M9", 76.000, 127.000], ["M9", 76.000, 129.000], ["M9", 76.000, 131.000], ["M9", 76.000, 133.000], ["M9", 70.000, 117.000], ["M9", 70.000, 119.000], ["M9", 70.000, 121.000], ["M9", 70.000, 123.000], ["M9", 70.000, 125.000], ["M9", 70.000, 127.000], ["M9", 70.000, 129.000], ["M9", 70.000, 131.000], ["M9", 70.000, 133.000], ["M9", 130.000, 117.000], ["M9", 130.000, 119.000], ["M9", 130.000, 121.000], ["M9", 130.000, 123.000], ["M9", 130.000, 125.000], ["M9", 130.000, 127.000], ["M9", 130.000, 129.000], ["M9", 130.000, 131.000], ["M9", 130.000, 133.000], ["M9", 124.000, 117.000], ["M9", 124.000, 119.000], ["M9", 124.000, 121.000], ["M9", 124.000, 123.000], ["M9", 124.000, 125.000], ["M9", 124.000, 127.000], ["M9", 124.000, 129.000], ["M9", 124.000, 131.000], ["M9", 124.000, 133.000], ["M9", 118.000, 117.000], ["M9", 118.000, 119.000], ["M9", 118.000, 121.000], ["M9", 118.000, 123.000], ["M9", 118.000, 125.000], ["M9", 118.000, 127.000], ["M9", 118.000, 129.000], ["M9", 118.000, 131.000], ["M9", 118.000, 133.000], ["M9", 178.000, 117.000], ["M9", 178.000, 119.000], ["M9", 178.000, 121.000], ["M9", 178.000, 123.000], ["M9", 178.000, 125.000], ["M9", 178.000, 127.000], ["M9", 178.000, 129.000], ["M9", 178.000, 131.000], ["M9", 178.000, 133.000], ["M9", 172.000, 117.000], ["M9", 172.000, 119.000], ["M9", 172.000, 121.000], ["M9", 172.000, 123.000], ["M9", 172.000, 125.000], ["M9", 172.000, 127.000], ["M9", 172.000, 129.000], ["M9", 172.000, 131.000], ["M9", 172.000, 133.000], ["M9", 232.000, 117.000], ["M9", 232.000, 119.000], ["M9", 232.000, 121.000], ["M9", 232.000, 123.000], ["M9", 232.000, 125.000], ["M9", 232.000, 127.000], ["M9", 232.000, 129.000], ["M9", 232.000, 131.000], ["M9", 232.000, 133.000], ["M9", 226.000, 117.000], ["M9", 226.000, 119.000], ["M9", 226.000, 121.000], ["M9", 226.000, 123.000], ["M9", 226.000, 125.000], ["M9", 226.000, 127.000], ["M9", 226.000, 129.000], ["M9", 226.000, 131.000], ["M9", 226.000, 133.000], ["M9", 220.000, 117.000], ["M9", 220.000, 119.000], ["M9", 220.000, 121.000], ["M9", 220.000, 123.000], ["M9", 220.000, 125.000], ["M9", 220.000, 127.000], ["M9", 220.000, 129.000], ["M9", 220.000, 131.000], ["M9", 220.000, 133.000], ["M9", 28.000, 167.000], ["M9", 28.000, 169.000], ["M9", 28.000, 171.000], ["M9", 28.000, 173.000], ["M9", 28.000, 175.000], ["M9", 28.000, 177.000], ["M9", 28.000, 179.000], ["M9", 28.000, 181.000], ["M9", 28.000, 183.000], ["M9", 22.000, 167.000], ["M9", 22.000, 169.000], ["M9", 22.000, 171.000], ["M9", 22.000, 173.000], ["M9", 22.000, 175.000], ["M9", 22.000, 177.000], ["M9", 22.000, 179.000], ["M9", 22.000, 181.000], ["M9", 22.000, 183.000], ["M9", 82.000, 167.000], ["M9", 82.000, 169.000], ["M9", 82.000, 171.000], ["M9", 82.000, 173.000], ["M9", 82.000, 175.000], ["M9", 82.000, 177.000], ["M9", 82.000, 179.000], ["M9", 82.000, 181.000], ["M9", 82.000, 183.000], ["M9", 76.000, 167.000], ["M9", 76.000, 169.000], ["M9", 76.000, 171.000], ["M9", 76.000, 173.000], ["M9", 76.000, 175.000], ["M9", 76.000, 177.000], ["M9", 76.000, 179.000], ["M9", 76.000, 181.000], ["M9", 76.000, 183.000], ["M9", 70.000, 167.000], ["M9", 70.000, 169.000], ["M9", 70.000, 171.000], ["M9", 70.000, 173.000], ["M9", 70.000, 175.000], ["M9", 70.000, 177.000], ["M9", 70.000, 179.000], ["M9", 70.000, 181.000], ["M9", 70.000, 183.000], ["M9", 130.000, 167.000], ["M9", 130.000, 169.000], ["M9", 130.000, 171.000], ["M9", 130.000, 173.000], ["M9", 130.000, 175.000], ["M9", 130.000, 177.000], ["M9", 130.000, 179.000], ["M9", 130.000, 181.000], ["M9", 130.000, 183.000], ["M9", 124.000, 167.000], ["M9", 124.000, 169.000], ["M9", 124.000, 171.000], ["M9", 124.000, 173.000], ["M9", 124.000, 175.000], ["M9", 124.000, 177.000], ["M9", 124.000, 179.000], ["M9", 124.000, 181.000], ["M9", 124.000, 183.000], ["M9", 118.000, 167.000], ["M9", 118.000, 169.000], ["M9", 118.000, 171.000], ["M9", 118.000, 173.000], ["M9", 118.000, 175.000], ["M9", 118.000, 177.000], ["M9", 118.000, 179.000], ["M9", 118.000, 181.000], ["M9", 118.000, 183.000], ["M9", 178.000, 167.000], ["M9", 178.000, 169.000], ["M9", 178.000, 171.000], ["M9", 178.000, 173.000], ["M9", 178.000, 175.000], ["M9", 178.000, 177.000], ["M9", 178.000, 179.000], ["M9", 178.000, 181.000], ["M9", 178.000, 183.000], ["M9", 172.000, 167.000], ["M9", 172.000, 169.000], ["M9", 172.000, 171.000], ["M9", 172.000, 173.000], ["M9", 172.000, 175.000], ["M9", 172.000, 177.000], ["M9", 172.000, 179.000], ["M9", 172.000, 181.000], ["M9", 172.000, 183.000], ["M9", 232.000, 167.000], ["M9", 232.000, 169.000], ["M9", 232.000, 171.000], ["M9", 232.000, 173.000], ["M9", 232.000, 175.000], ["M9", 232.000, 177.000], ["M9", 232.000, 179.000], ["M9", 232.000, 181.000], ["M9", 232.000, 183.000], ["M9", 226.000, 167.000], ["M9", 226.000, 169.000], ["M9", 226.000, 171.000], ["M9", 226.000, 173.000], ["M9", 226.000, 175.000], ["M9", 226.000, 177.000], ["M9", 226.000, 179.000], ["M9", 226.000, 181.000], ["M9", 226.000, 183.000], ["M9", 220.000, 167.000], ["M9", 220.000, 169.000], ["M9", 220.000, 171.000], ["M9", 220.000, 173.000], ["M9", 220.000, 175.000], ["M9", 220.000, 177.000], ["M9", 220.000, 179.000], ["M9", 220.000, 181.000], ["M9", 220.000, 183.000], ["M9", 28.000, 217.000], ["M9", 28.000, 219.000], ["M9", 28.000, 221.000], ["M9", 28.000, 223.000], ["M9", 28.000, 225.000], ["M9", 28.000, 227.000], ["M9", 28.000, 229.000], ["M9", 28.000, 231.000], ["M9", 28.000, 233.000], ["M9", 22.000, 217.000], ["M9", 22.000, 219.000], ["M9", 22.000, 221.000], ["M9", 22.000, 223.000], ["M9", 22.000, 225.000], ["M9", 22.000, 227.000], ["M9", 22.000, 229.000], ["M9", 22.000, 231.000], ["M9", 22.000, 233.000], ["M9", 82.000, 217.000], ["M9", 82.000, 219.000], ["M9", 82.000, 221.000], ["M9", 82.000, 223.000], ["M9", 82.000, 225.000], ["M9", 82.000, 227.000], ["M9", 82.000, 229.000], ["M9", 82.000, 231.000], ["M9", 82.000, 233.000], ["M9", 76.000, 217.000], ["M9", 76.000, 219.000], ["M9", 76.000, 221.000], ["M9", 76.000, 223.000], ["M9", 76.000, 225.000], ["M9", 76.000, 227.000], ["M9", 76.000, 229.000], ["M9", 76.000, 231.000], ["M9", 76.000, 233.000], ["M9", 70.000, 217.000], ["M9", 70.000, 219.000], ["M9", 70.000, 221.000], ["M9", 70.000, 223.000], ["M9", 70.000, 225.000], ["M9", 70.000, 227.000], ["M9", 70.000, 229.000], ["M9", 70.000, 231.000], ["M9", 70.000, 233.000], ["M9", 130.000, 217.000], ["M9", 130.000, 219.000], ["M9", 130.000, 221.000], ["M9", 130.000, 223.000], ["M9", 130.000, 225.000], ["M9", 130.000, 227.000], ["M9", 130.000, 229.000], ["M9", 130.000, 231.000], ["M9", 130.000, 233.000], ["M9", 124.000, 217.000], ["M9", 124.000, 219.000], ["M9", 124.000, 221.000], ["M9", 124.000, 223.000], ["M9", 124.000, 225.000], ["M9", 124.000, 227.000], ["M9", 124.000, 229.000], ["M9", 124.000, 231.000], ["M9", 124.000, 233.000], ["M9", 118.000, 217.000], ["M9", 118.000, 219.000], ["M9", 118.000, 221.000], ["M9", 118.000, 223.000], ["M9", 118.000, 225.000], ["M9", 118.000, 227.000], ["M9", 118.000, 229.000], ["M9", 118.000, 231.000], ["M9", 118.000, 233.000], ["M9", 178.000, 217.000], ["M9", 178.000, 219.000], ["M9", 178.000, 221.000], ["M9", 178.000, 223.000], ["M9", 178.000, 225.000], ["M9", 178.000, 227.000], ["M9", 178.000, 229.000], ["M9", 178.000, 231.000], ["M9", 178.000, 233.000], ["M9", 172.000, 217.000], ["M9", 172.000, 219.000], ["M9", 172.000, 221.000], ["M9", 172.000, 223.000], ["M9", 172.000, 225.000], ["M9", 172.000, 227.000], ["M9", 172.000, 229.000], ["M9", 172.000, 231.000], ["M9", 172.000, 233.000], ["M9", 232.000, 217.000], ["M9", 232.000, 219.000], ["M9", 232.000, 221.000], ["M9", 232.000, 223.000], ["M9", 232.000, 225.000], ["M9", 232.000, 227.000], ["M9", 232.000, 229.000], ["M9", 232.000, 231.000], ["M9", 232.000, 233.000], ["M9", 226.000, 217.000], ["M9", 226.000, 219.000], ["M9", 226.000, 221.000], ["M9", 226.000, 223.000], ["M9", 226.000, 225.000], ["M9", 226.000, 227.000], ["M9", 226.000, 229.000], ["M9", 226.000, 231.000], ["M9", 226.000, 233.000], ["M9", 220.000, 217.000], ["M9", 220.000, 219.000], ["M9", 220.000, 221.000], ["M9", 220.000, 223.000], ["M9", 220.000, 225.000], ["M9", 220.000, 227.000], ["M9", 220.000, 229.000], ["M9", 220.000, 231.000], ["M9", 220.000, 233.000], ["M9", 28.000, 267.000], ["M9", 28.000, 269.000], ["M9", 28.000, 271.000], ["M9", 28.000, 273.000], ["M9", 28.000, 275.000], ["M9", 28.000, 277.000], ["M9", 28.000, 279.000], ["M9", 28.000, 281.000], ["M9", 28.000, 283.000], ["M9", 22.000, 267.000], ["M9", 22.000, 269.000], ["M9", 22.000, 271.000], ["M9", 22.000, 273.000], ["M9", 22.000, 275.000], ["M9", 22.000, 277.000], ["M9", 22.000, 279.000], ["M9", 22.000, 281.000], ["M9", 22.000, 283.000], ["M9", 82.000, 267.000], ["M9", 82.000, 269.000], ["M9", 82.000, 271.000], ["M9", 82.000, 273.000], ["M9", 82.000, 275.000], ["M9", 82.000, 277.000], ["M9", 82.000, 279.000], ["M9", 82.000, 281.000], ["M9", 82.000, 283.000], ["M9", 76.000, 267.000], ["M9", 76.000, 269.000], ["M9", 76.000, 271.000], ["M9", 76.000, 273.000], ["M9", 76.000, 275.000], ["M9", 76.000, 277.000], ["M9", 76.000, 279.000], ["M9", 76.000, 281.000], ["M9", 76.000, 283.000], ["M9", 70.000, 267.000], ["M9", 70.000, 269.000], ["M9", 70.000, 271.000], ["M9", 70.000, 273.000], ["M9", 70.000, 275.000], ["M9", 70.000, 277.000], ["M9", 70.000, 279.000], ["M9", 70.000, 281.000], ["M9", 70.000, 283.000], ["M9", 130.000, 267.000], ["M9", 130.000, 269.000], ["M9", 130.000, 271.000], ["M9", 130.000, 273.000], ["M9", 130.000, 275.000], ["M9", 130.000, 277.000], ["M9", 130.000, 279.000], ["M9", 130.000, 281.000], ["M9", 130.000, 283.000], ["M9", 124.000, 267.000], ["M9", 124.000, 269.000], ["M9", 124.000, 271.000], ["M9", 124.000, 273.000], ["M9", 124.000, 275.000], ["M9", 124.000, 277.000], ["M9", 124.000, 279.000], ["M9", 124.000, 281.000], ["M9", 124.000, 283.000], ["M9", 118.000, 267.000], ["M9", 118.000, 269.000], ["M9", 118.000, 271.000], ["M9", 118.000, 273.000], ["M9", 118.000, 275.000], ["M9", 118.000, 277.000], ["M9", 118.000, 279.000], ["M9", 118.000, 281.000], ["M9", 118.000, 283.000], ["M9", 178.000, 267.000], ["M9", 178.000, 269.000], ["M9", 178.000, 271.000], ["M9", 178.000, 273.000], ["M9", 178.000, 275.000], ["M9", 178.000, 277.000], ["M9", 178.000, 279.000], ["M9", 178.000, 281.000], ["M9", 178.000, 283.000], ["M9", 172.000, 267.000], ["M9", 172.000, 269.000], ["M9", 172.000, 271.000], ["M9", 172.000, 273.000], ["M9", 172.000, 275.000], ["M9", 172.000, 277.000], ["M9", 172.000, 279.000], ["M9", 172.000, 281.000], ["M9", 172.000, 283.000], ["M9", 232.000, 267.000], ["M9", 232.000, 269.000], ["M9", 232.000, 271.000], ["M9", 232.000, 273.000], ["M9", 232.000, 275.000], ["M9", 232.000, 277.000], ["M9", 232.000, 279.000], ["M9", 232.000, 281.000], ["M9", 232.000, 283.000], ["M9", 226.000, 267.000], ["M9", 226.000, 269.000], ["M9", 226.000, 271.000], ["M9", 226.000, 273.000], ["M9", 226.000, 275.000], ["M9", 226.000, 277.000], ["M9", 226.000, 279.000], ["M9", 226.000, 281.000], ["M9", 226.000, 283.000], ["M9", 220.000, 267.000], ["M9", 220.000, 269.000], ["M9", 220.000, 271.000], ["M9", 220.000, 273.000], ["M9", 220.000, 275.000], ["M9", 220.000, 277.000], ["M9", 220.000, 279.000], ["M9", 220.000, 281.000], ["M9", 220.000, 283.000], ["M9", 28.000, 317.000], ["M9", 28.000, 319.000], ["M9", 28.000, 321.000], ["M9", 28.000, 323.000], ["M9", 28.000, 325.000], ["M9", 28.000, 327.000], ["M9", 28.000, 329.000], ["M9", 28.000, 331.000], ["M9", 28.000, 333.000], ["M9", 22.000, 317.000], ["M9", 22.000, 319.000], ["M9", 22.000, 321.000], ["M9", 22.000, 323.000], ["M9", 22.000, 325.000], ["M9", 22.000, 327.000], ["M9", 22.000, 329.000], ["M9", 22.000, 331.000], ["M9", 22.000, 333.000], ["M9", 82.000, 317.000], ["M9", 82.000, 319.000], ["M9", 82.000, 321.000], ["M9", 82.000, 323.000], ["M9", 82.000, 325.000], ["M9", 82.000, 327.000], ["M9", 82.000, 329.000], ["M9", 82.000, 331.000], ["M9", 82.000, 333.000], ["M9", 76.000, 317.000], ["M9", 76.000, 319.000], ["M9", 76.000, 321.000], ["M9", 76.000, 323.000], ["M9", 76.000, 325.000], ["M9", 76.000, 327.000], ["M9", 76.000, 329.000], ["M9", 76.000, 331.000], ["M9", 76.000, 333.000], ["M9", 70.000, 317.000], ["M9", 70.000, 319.000], ["M9", 70.000, 321.000], ["M9", 70.000, 323.000], ["M9", 70.000, 325.000], ["M9", 70.000, 327.000], ["M9", 70.000, 329.000], ["M9", 70.000, 331.000], ["M9", 70.000, 333.000], ["M9", 130.000, 317.000], ["M9", 130.000, 319.000], ["M9", 130.000, 321.000], ["M9", 130.000, 323.000], ["M9", 130.000, 325.000], ["M9", 130.000, 327.000], ["M9", 130.000, 329.000], ["M9", 130.000, 331.000], ["M9", 130.000, 333.000], ["M9", 124.000, 317.000], ["M9", 124.000, 319.000], ["M9", 124.000, 321.000], ["M9", 124.000, 323.000], ["M9", 124.000, 325.000], ["M9", 124.000, 327.000], ["M9", 124.000, 329.000], ["M9", 124.000, 331.000], ["M9", 124.000, 333.000], ["M9", 118.000, 317.000], ["M9", 118.000, 319.000], ["M9", 118.000, 321.000], ["M9", 118.000, 323.000], ["M9", 118.000, 325.000], ["M9", 118.000, 327.000], ["M9", 118.000, 329.000], ["M9", 118.000, 331.000], ["M9", 118.000, 333.000], ["M9", 178.000, 317.000], ["M9", 178.000, 319.000], ["M9", 178.000, 321.000], ["M9", 178.000, 323.000], ["M9", 178.000, 325.000], ["M9", 178.000, 327.000], ["M9", 178.000, 329.000], ["M9", 178.000, 331.000], ["M9", 178.000, 333.000], ["M9", 172.000, 317.000], ["M9", 172.000, 319.000], ["M9", 172.000, 321.000], ["M9", 172.000, 323.000], ["M9", 172.000, 325.000], ["M9", 172.000, 327.000], ["M9", 172.000, 329.000], ["M9", 172.000, 331.000], ["M9", 172.000, 333.000], ["M9", 232.000, 317.000], ["M9", 232.000, 319.000], ["M9", 232.000, 321.000], ["M9", 232.000, 323.000], ["M9", 232.000, 325.000], ["M9", 232.000, 327.000], ["M9", 232.000, 329.000], ["M9", 232.000, 331.000], ["M9", 232.000, 333.000], ["M9", 226.000, 317.000], ["M9", 226.000, 319.000], ["M9", 226.000, 321.000], ["M9", 226.000, 323.000], ["M9", 226.000, 325.000], ["M9", 226.000, 327.000], ["M9", 226.000, 329.000], ["M9", 226.000, 331.000], ["M9", 226.000, 333.000], ["M9", 220.000, 317.000], ["M9", 220.000, 319.000], ["M9", 220.000, 321.000], ["M9", 220.000, 323.000], ["M9", 220.000, 325.000], ["M9", 220.000, 327.000], ["M9", 220.000, 329.000], ["M9", 220.000, 331.000], ["M9", 220.000, 333.000]]
# VSS: 30 bumps, 16 um pads, 50 um pitch
sources.VSS = [["M9", 55.000, 42.000], ["M9", 55.000, 44.000], ["M9", 55.000, 46.000], ["M9", 55.000, 48.000], ["M9", 55.000, 50.000], ["M9", 55.000, 52.000], ["M9", 55.000, 54.000], ["M9", 55.000, 56.000], ["M9", 55.000, 58.000], ["M9", 49.000, 42.000], ["M9", 49.000, 44.000], ["M9", 49.000, 46.000], ["M9", 49.000, 48.000], ["M9", 49.000, 50.000], ["M9", 49.000, 52.000], ["M9", 49.000, 54.000], ["M9", 49.000, 56.000], ["M9", 49.000, 58.000], ["M9", 43.000, 42.000], ["M9", 43.000, 44.000], ["M9", 43.000, 46.000], ["M9", 43.000, 48.000], ["M9", 43.000, 50.000], ["M9", 43.000, 52.000], ["M9", 43.000, 54.000], ["M9", 43.000, 56.000], ["M9", 43.000, 58.000], ["M9", 103.000, 42.000], ["M9", 103.000, 44.000], ["M9", 103.000, 46.000], ["M9", 103.000, 48.000], ["M9", 103.000, 50.000], ["M9", 103.000, 52.000], ["M9", 103.000, 54.000], ["M9", 103.000, 56.000], ["M9", 103.000, 58.000], ["M9", 97.000, 42.000], ["M9", 97.000, 44.000], ["M9", 97.000, 46.000], ["M9", 97.000, 48.000], ["M9", 97.000, 50.000], ["M9", 97.000, 52.000], ["M9", 97.000, 54.000], ["M9", 97.000, 56.000], ["M9", 97.000, 58.000], ["M9", 157.000, 42.000], ["M9", 157.000, 44.000], ["M9", 157.000, 46.000], ["M9", 157.000, 48.000], ["M9", 157.000, 50.000], ["M9", 157.000, 52.000], ["M9", 157.000, 54.000], ["M9", 157.000, 56.000], ["M9", 157.000, 58.000], ["M9", 151.000, 42.000], ["M9", 151.000, 44.000], ["M9", 151.000, 46.000], ["M9", 151.000, 48.000], ["M9", 151.000, 50.000], ["M9", 151.000, 52.000], ["M9", 151.000, 54.000], ["M9", 151.000, 56.000], ["M9", 151.000, 58.000], ["M9", 145.000, 42.000], ["M9", 145.000, 44.000], ["M9", 145.000, 46.000], ["M9", 145.000, 48.000], ["M9", 145.000, 50.000], ["M9", 145.000, 52.000], ["M9", 145.000, 54.000], ["M9", 145.000, 56.000], ["M9", 145.000, 58.000], ["M9", 205.000, 42.000], ["M9", 205.000, 44.000], ["M9", 205.000, 46.000], ["M9", 205.000, 48.000], ["M9", 205.000, 50.000], ["M9", 205.000, 52.000], ["M9", 205.000, 54.000], ["M9", 205.000, 56.000], ["M9", 205.000, 58.000], ["M9", 199.000, 42.000], ["M9", 199.000, 44.000], ["M9", 199.000, 46.000], ["M9", 199.000, 48.000], ["M9", 199.000, 50.000], ["M9", 199.000, 52.000], ["M9", 199.000, 54.000], ["M9", 199.000, 56.000], ["M9", 199.000, 58.000], ["M9", 193.000, 42.000], ["M9", 193.000, 44.000], ["M9", 193.000, 46.000], ["M9", 193.000, 48.000], ["M9", 193.000, 50.000], ["M9", 193.000, 52.000], ["M9", 193.000, 54.000], ["M9", 193.000, 56.000], ["M9", 193.000, 58.000], ["M9", 253.000, 42.000], ["M9", 253.000, 44.000], ["M9", 253.000, 46.000], ["M9", 253.000, 48.000], ["M9", 253.000, 50.000], ["M9", 253.000, 52.000], ["M9", 253.000, 54.000], ["M9", 253.000, 56.000], ["M9", 253.000, 58.000], ["M9", 247.000, 42.000], ["M9", 247.000, 44.000], ["M9", 247.000, 46.000], ["M9", 247.000, 48.000], ["M9", 247.000, 50.000], ["M9", 247.000, 52.000], ["M9", 247.000, 54.000], ["M9", 247.000, 56.000], ["M9", 247.000, 58.000], ["M9", 55.000, 92.000], ["M9", 55.000, 94.000], ["M9", 55.000, 96.000], ["M9", 55.000, 98.000], ["M9", 55.000, 100.000], ["M9", 55.000, 102.000], ["M9", 55.000, 104.000], ["M9", 55.000, 106.000], ["M9", 55.000, 108.000], ["M9", 49.000, 92.000], ["M9", 49.000, 94.000], ["M9", 49.000, 96.000], ["M9", 49.000, 98.000], ["M9", 49.000, 100.000], ["M9", 49.000, 102.000], ["M9", 49.000, 104.000], ["M9", 49.000, 106.000], ["M9", 49.000, 108.000], ["M9", 43.000, 92.000], ["M9", 43.000, 94.000], ["M9", 43.000, 96.000], ["M9", 43.000, 98.000], ["M9", 43.000, 100.000], ["M9", 43.000, 102.000], ["M9", 43.000, 104.000], ["M9", 43.000, 106.000], ["M9", 43.000, 108.000], ["M9", 103.000, 92.000], ["M9", 103.000, 94.000], ["M9", 103.000, 96.000], ["M9", 103.000, 98.000], ["M9", 103.000, 100.000], ["M9", 103.000, 102.000], ["M9", 103.000, 104.000], ["M9", 103.000, 106.000], ["M9", 103.000, 108.000], ["M9", 97.000, 92.000], ["M9", 97.000, 94.000], ["M9", 97.000, 96.000], ["M9", 97.000, 98.000], ["M9", 97.000, 100.000], ["M9", 97.000, 102.000], ["M9", 97.000, 104.000], ["M9", 97.000, 106.000], ["M9", 97.000, 108.000], ["M9", 157.000, 92.000], ["M9", 157.000, 94.000], ["M9", 157.000, 96.000], ["M9", 157.000, 98.000], ["M9", 157.000, 100.000], ["M9", 157.000, 102.000], ["M9", 157.000, 104.000], ["M9", 157.000, 106.000], ["M9", 157.000, 108.000], ["M9", 151.000, 92.000], ["M9", 151.000, 94.000], ["M9", 151.000, 96.000], ["M9", 151.000, 98.000], ["M9", 151.000, 100.000], ["M9", 151.000, 102.000], ["M9", 151.000, 104.000], ["M9", 151.000, 106.000], ["M9", 151.000, 108.000], ["M9", 145.000, 92.000], ["M9", 145.000, 94.000], ["M9", 145.000, 96.000], ["M9", 145.000, 98.000], ["M9", 145.000, 100.000], ["M9", 145.000, 102.000], ["M9", 145.000, 104.000], ["M9", 145.000, 106.000], ["M9", 145.000, 108.000], ["M9", 205.000, 92.000], ["M9", 205.000, 94.000], ["M9", 205.000, 96.000], ["M9", 205.000, 98.000], ["M9", 205.000, 100.000], ["M9", 205.000, 102.000], ["M9", 205.000, 104.000], ["M9", 205.000, 106.000], ["M9", 205.000, 108.000], ["M9", 199.000, 92.000], ["M9", 199.000, 94.000], ["M9", 199.000, 96.000], ["M9", 199.000, 98.000], ["M9", 199.000, 100.000], ["M9", 199.000, 102.000], ["M9", 199.000, 104.000], ["M9", 199.000, 106.000], ["M9", 199.000, 108.000], ["M9", 193.000, 92.000], ["M9", 193.000, 94.000], ["M9", 193.000, 96.000], ["M9", 193.000, 98.000], ["M9", 193.000, 100.000], ["M9", 193.000, 102.000], ["M9", 193.000, 104.000], ["M9", 193.000, 106.000], ["M9", 193.000, 108.000], ["M9", 253.000, 92.000], ["M9", 253.000, 94.000], ["M9", 253.000, 96.000], ["M9", 253.000, 98.000], ["M9", 253.000, 100.000], ["M9", 253.000, 102.000], ["M9", 253.000, 104.000], ["M9", 253.000, 106.000], ["M9", 253.000, 108.000], ["M9", 247.000, 92.000], ["M9", 247.000, 94.000], ["M9", 247.000, 96.000], ["M9", 247.000, 98.000], ["M9", 247.000, 100.000], ["M9", 247.000, 102.000], ["M9", 247.000, 104.000], ["M9", 247.000, 106.000], ["M9", 247.000, 108.000], ["M9", 55.000, 142.000], ["M9", 55.000, 144.000], ["M9", 55.000, 146.000], ["M9", 55.000, 148.000], ["M9", 55.000, 150.000], ["M9", 55.000, 152.000], ["M9", 55.000, 154.000], ["M9", 55.000, 156.000], ["M9", 55.000, 158.000], ["M9", 49.000, 142.000], ["M9", 49.000, 144.000], ["M9", 49.000, 146.000], ["M9", 49.000, 148.000], ["M9", 49.000, 150.000], ["M9", 49.000, 152.000], ["M9", 49.000, 154.000], ["M9", 49.000, 156.000], ["M9", 49.000, 158.000], ["M9", 43.000, 142.000], ["M9", 43.000, 144.000], ["M9", 43.000, 146.000], ["M9", 43.000, 148.000], ["M9", 43.000, 150.000], ["M9", 43.000, 152.000], ["M9", 43.000, 154.000], ["M9", 43.000, 156.000], ["M9", 43.000, 158.000], ["M9", 103.000, 142.000], ["M9", 103.000, 144.000], ["M9", 103.000, 146.000], ["M9", 103.000, 148.000], ["M9", 103.000, 150.000], ["M9", 103.000, 152.000], ["M9", 103.000, 154.000], ["M9", 103.000, 156.000], ["M9", 103.000, 158.000], ["M9", 97.000, 142.000], ["M9", 97.000, 144.000], ["M9", 97.000, 146.000], ["M9", 97.000, 148.000], ["M9", 97.000, 150.000], ["M9", 97.000, 152.000], ["M9", 97.000, 154.000], ["M9", 97.000, 156.000], ["M9", 97.000, 158.000], ["M9", 157.000, 142.000], ["M9", 157.000, 144.000], ["M9", 157.000, 146.000], ["M9", 157.000, 148.000], ["M9", 157.000, 150.000], ["M9", 157.000, 152.000], ["M9", 157.000, 154.000], ["M9", 157.000, 156.000], ["M9", 157.000, 158.000], ["M9", 151.000, 142.000], ["M9", 151.000, 144.000], ["M9", 151.000, 146.000], ["M9", 151.000, 148.000], ["M9", 151.000, 150.000], ["M9", 151.000, 152.000], ["M9", 151.000, 154.000], ["M9", 151.000, 156.000], ["M9", 151.000, 158.000], ["M9", 145.000, 142.000], ["M9", 145.000, 144.000], ["M9", 145.000, 146.000], ["M9", 145.000, 148.000], ["M9", 145.000, 150.000], ["M9", 145.000, 152.000], ["M9", 145.000, 154.000], ["M9", 145.000, 156.000], ["M9", 145.000, 158.000], ["M9", 205.000, 142.000], ["M9", 205.000, 144.000], ["M9", 205.000, 146.000], ["M9", 205.000, 148.000], ["M9", 205.000, 150.000], ["M9", 205.000, 152.000], ["M9", 205.000, 154.000], ["M9", 205.000, 156.000], ["M9", 205.000, 158.000], ["M9", 199.000, 142.000], ["M9", 199.000, 144.000], ["M9", 199.000, 146.000], ["M9", 199.000, 148.000], ["M9", 199.000, 150.000], ["M9", 199.000, 152.000], ["M9", 199.000, 154.000], ["M9", 199.000, 156.000], ["M9", 199.000, 158.000], ["M9", 193.000, 142.000], ["M9", 193.000, 144.000], ["M9", 193.000, 146.000], ["M9", 193.000, 148.000], ["M9", 193.000, 150.000], ["M9", 193.000, 152.000], ["M9", 193.000, 154.000], ["M9", 193.000, 156.000], ["M9", 193.000, 158.000], ["M9", 253.000, 142.000], ["M9", 253.000, 144.000], ["M9", 253.000, 146.000], ["M9", 253.000, 148.000], ["M9", 253.000, 150.000], ["M9", 253.000, 152.000], ["M9", 253.000, 154.000], ["M9", 253.000, 156.000], ["M9", 253.000, 158.000], ["M9", 247.000, 142.000], ["M9", 247.000, 144.000], ["M9", 247.000, 146.000], ["M9", 247.000, 148.000], ["M9", 247.000, 150.000], ["M9", 247.000, 152.000], ["M9", 247.000, 154.000], ["M9", 247.000, 156.000], ["M9", 247.000, 158.000], ["M9", 55.000, 192.000], ["M9", 55.000, 194.000], ["M9", 55.000, 196.000], ["M9", 55.000, 198.000], ["M9", 55.000, 200.000], ["M9", 55.000, 202.000], ["M9", 55.000, 204.000], ["M9", 55.000, 206.000], ["M9", 55.000, 208.000], ["M9", 49.000, 192.000], ["M9", 49.000, 194.000], ["M9", 49.000, 196.000], ["M9", 49.000, 198.000], ["M9", 49.000, 200.000], ["M9", 49.000, 202.000], ["M9", 49.000, 204.000], ["M9", 49.000, 206.000], ["M9", 49.000, 208.000], ["M9", 43.000, 192.000], ["M9", 43.000, 194.000], ["M9", 43.000, 196.000], ["M9", 43.000, 198.000], ["M9", 43.000, 200.000], ["M9", 43.000, 202.000], ["M9", 43.000, 204.000], ["M9", 43.000, 206.000], ["M9", 43.000, 208.000], ["M9", 103.000, 192.000], ["M9", 103.000, 194.000], ["M9", 103.000, 196.000], ["M9", 103.000, 198.000], ["M9", 103.000, 200.000], ["M9", 103.000, 202.000], ["M9", 103.000, 204.000], ["M9", 103.000, 206.000], ["M9", 103.000, 208.000], ["M9", 97.000, 192.000], ["M9", 97.000, 194.000], ["M9", 97.000, 196.000], ["M9", 97.000, 198.000], ["M9", 97.000, 200.000], ["M9", 97.000, 202.000], ["M9", 97.000, 204.000], ["M9", 97.000, 206.000], ["M9", 97.000, 208.000], ["M9", 157.000, 192.000], ["M9", 157.000, 194.000], ["M9", 157.000, 196.000], ["M9", 157.000, 198.000], ["M9", 157.000, 200.000], ["M9", 157.000, 202.000], ["M9", 157.000, 204.000], ["M9", 157.000, 206.000], ["M9", 157.000, 208.000], ["M9", 151.000, 192.000], ["M9", 151.000, 194.000], ["M9", 151.000, 196.000], ["M9", 151.000, 198.000], ["M9", 151.000, 200.000], ["M9", 151.000, 202.000], ["M9", 151.000, 204.000], ["M9", 151.000, 206.000], ["M9", 151.000, 208.000], ["M9", 145.000, 192.000], ["M9", 145.000, 194.000], ["M9", 145.000, 196.000], ["M9", 145.000, 198.000], ["M9", 145.000, 200.000], ["M9", 145.000, 202.000], ["M9", 145.000, 204.000], ["M9", 145.000, 206.000], ["M9", 145.000, 208.000], ["M9", 205.000, 192.000], ["M9", 205.000, 194.000], ["M9", 205.000, 196.000], ["M9", 205.000, 198.000], ["M9", 205.000, 200.000], ["M9", 205.000, 202.000], ["M9", 205.000, 204.000], ["M9", 205.000, 206.000], ["M9", 205.000, 208.000], ["M9", 199.000, 192.000], ["M9", 199.000, 194.000], ["M9", 199.000, 196.000], ["M9", 199.000, 198.000], ["M9", 199.000, 200.000], ["M9", 199.000, 202.000], ["M9", 199.000, 204.000], ["M9", 199.000, 206.000], ["M9", 199.000, 208.000], ["M9", 193.000, 192.000], ["M9", 193.000, 194.000], ["M9", 193.000, 196.000], ["M9", 193.000, 198.000], ["M9", 193.000, 200.000], ["M9", 193.000, 202.000], ["M9", 193.000, 204.000], ["M9", 193.000, 206.000], ["M9", 193.000, 208.000], ["M9", 253.000, 192.000], ["M9", 253.000, 194.000], ["M9", 253.000, 196.000], ["M9", 253.000, 198.000], ["M9", 253.000, 200.000], ["M9", 253.000, 202.000], ["M9", 253.000, 204.000], ["M9", 253.000, 206.000], ["M9", 253.000, 208.000], ["M9", 247.000, 192.000], ["M9", 247.000, 194.000], ["M9", 247.000, 196.000], ["M9", 247.000, 198.000], ["M9", 247.000, 200.000], ["M9", 247.000, 202.000], ["M9", 247.000, 204.000], ["M9", 247.000, 206.000], ["M9", 247.000, 208.000], ["M9", 55.000, 242.000], ["M9", 55.000, 244.000], ["M9", 55.000, 246.000], ["M9", 55.000, 248.000], ["M9", 55.000, 250.000], ["M9", 55.000, 252.000], ["M9", 55.000, 254.000], ["M9", 55.000, 256.000], ["M9", 55.000, 258.000], ["M9", 49.000, 242.000], ["M9", 49.000, 244.000], ["M9", 49.000, 246.000], ["M9", 49.000, 248.000], ["M9", 49.000, 250.000], ["M9", 49.000, 252.000], ["M9", 49.000, 254.000], ["M9", 49.000, 256.000], ["M9", 49.000, 258.000], ["M9", 43.000, 242.000], ["M9", 43.000, 244.000], ["M9", 43.000, 246.000], ["M9", 43.000, 248.000], ["M9", 43.000, 250.000], ["M9", 43.000, 252.000], ["M9", 43.000, 254.000], ["M9", 43.000, 256.000], ["M9", 43.000, 258.000], ["M9", 103.000, 242.000], ["M9", 103.000, 244.000], ["M9", 103.000, 246.000], ["M9", 103.000, 248.000], ["M9", 103.000, 250.000], ["M9", 103.000, 252.000], ["M9", 103.000, 254.000], ["M9", 103.000, 256.000], ["M9", 103.000, 258.000], ["M9", 97.000, 242.000], ["M9", 97.000, 244.000], ["M9", 97.000, 246.000], ["M9", 97.000, 248.000], ["M9", 97.000, 250.000], ["M9", 97.000, 252.000], ["M9", 97.000, 254.000], ["M9", 97.000, 256.000], ["M9", 97.000, 258.000], ["M9", 157.000, 242.000], ["M9", 157.000, 244.000], ["M9", 157.000, 246.000], ["M9", 157.000, 248.000], ["M9", 157.000, 250.000], ["M9", 157.000, 252.000], ["M9", 157.000, 254.000], ["M9", 157.000, 256.000], ["M9", 157.000, 258.000], ["M9", 151.000, 242.000], ["M9", 151.000, 244.000], ["M9", 151.000, 246.000], ["M9", 151.000, 248.000], ["M9", 151.000, 250.000], ["M9", 151.000, 252.000], ["M9", 151.000, 254.000], ["M9", 151.000, 256.000], ["M9", 151.000, 258.000], ["M9", 145.000, 242.000], ["M9", 145.000, 244.000], ["M9", 145.000, 246.000], ["M9", 145.000, 248.000], ["M9", 145.000, 250.000], ["M9", 145.000, 252.000], ["M9", 145.000, 254.000], ["M9", 145.000, 256.000], ["M9", 145.000, 258.000], ["M9", 205.000, 242.000], ["M9", 205.000, 244.000], ["M9", 205.000, 246.000], ["M9", 205.000, 248.000], ["M9", 205.000, 250.000], ["M9", 205.000, 252.000], ["M9", 205.000, 254.000], ["M9", 205.000, 256.000], ["M9", 205.000, 258.000], ["M9", 199.000, 242.000], ["M9", 199.000, 244.000], ["M9", 199.000, 246.000], ["M9", 199.000, 248.000], ["M9", 199.000, 250.000], ["M9", 199.000, 252.000], ["M9", 199.000, 254.000], ["M9", 199.000, 256.000], ["M9", 199.000, 258.000], ["M9", 193.000, 242.000], ["M9", 193.000, 244.000], ["M9", 193.000, 246.000], ["M9", 193.000, 248.000], ["M9", 193.000, 250.000], ["M9", 193.000, 252.000], ["M9", 193.000, 254.000], ["M9", 193.000, 256.000], ["M9", 193.000, 258.000], ["M9", 253.000, 242.000], ["M9", 253.000, 244.000], ["M9", 253.000, 246.000], ["M9", 253.000, 248.000], ["M9", 253.000, 250.000], ["M9", 253.000, 252.000], ["M9", 253.000, 254.000], ["M9", 253.000, 256.000], ["M9", 253.000, 258.000], ["M9", 247.000, 242.000], ["M9", 247.000, 244.000], ["M9", 247.000, 246.000], ["M9", 247.000, 248.000], ["M9", 247.000, 250.000], ["M9", 247.000, 252.000], ["M9", 247.000, 254.000], ["M9", 247.000, 256.000], ["M9", 247.000, 258.000], ["M9", 55.000, 292.000], ["M9", 55.000, 294.000], ["M9", 55.000, 296.000], ["M9", 55.000, 298.000], ["M9", 55.000, 300.000], ["M9", 55.000, 302.000], ["M9", 55.000, 304.000], ["M9", 55.000, 306.000], ["M9", 55.000, 308.000], ["M9", 49.000, 292.000], ["M9", 49.000, 294.000], ["M9", 49.000, 296.000], ["M9", 49.000, 298.000], ["M9", 49.000, 300.000], ["M9", 49.000, 302.000], ["M9", 49.000, 304.000], ["M9", 49.000, 306.000], ["M9", 49.000, 308.000], ["M9", 43.000, 292.000], ["M9", 43.000, 294.000], ["M9", 43.000, 296.000], ["M9", 43.000, 298.000], ["M9", 43.000, 300.000], ["M9", 43.000, 302.000], ["M9", 43.000, 304.000], ["M9", 43.000, 306.000], ["M9", 43.000, 308.000], ["M9", 103.000, 292.000], ["M9", 103.000, 294.000], ["M9", 103.000, 296.000], ["M9", 103.000, 298.000], ["M9", 103.000, 300.000], ["M9", 103.000, 302.000], ["M9", 103.000, 304.000], ["M9", 103.000, 306.000], ["M9", 103.000, 308.000], ["M9", 97.000, 292.000], ["M9", 97.000, 294.000], ["M9", 97.000, 296.000], ["M9", 97.000, 298.000], ["M9", 97.000, 300.000], ["M9", 97.000, 302.000], ["M9", 97.000, 304.000], ["M9", 97.000, 306.000], ["M9", 97.000, 308.000], ["M9", 157.000, 292.000], ["M9", 157.000, 294.000], ["M9", 157.000, 296.000], ["M9", 157.000, 298.000], ["M9", 157.000, 300.000], ["M9", 157.000, 302.000], ["M9", 157.000, 304.000], ["M9", 157.000, 306.000], ["M9", 157.000, 308.000], ["M9", 151.000, 292.000], ["M9", 151.000, 294.000], ["M9", 151.000, 296.000], ["M9", 151.000, 298.000], ["M9", 151.000, 300.000], ["M9", 151.000, 302.000], ["M9", 151.000, 304.000], ["M9", 151.000, 306.000], ["M9", 151.000, 308.000], ["M9", 145.000, 292.000], ["M9", 145.000, 294.000], ["M9", 145.000, 296.000], ["M9", 145.000, 298.000], ["M9", 145.000, 300.000], ["M9", 145.000, 302.000], ["M9", 145.000, 304.000], ["M9", 145.000, 306.000], ["M9", 145.000, 308.000], ["M9", 205.000, 292.000], ["M9", 205.000, 294.000], ["M9", 205.000, 296.000], ["M9", 205.000, 298.000], ["M9", 205.000, 300.000], ["M9", 205.000, 302.000], ["M9", 205.000, 304.000], ["M9", 205.000, 306.000], ["M9", 205.000, 308.000], ["M9", 199.000, 292.000], ["M9", 199.000, 294.000], ["M9", 199.000, 296.000], ["M9", 199.000, 298.000], ["M9", 199.000, 300.000], ["M9", 199.000, 302.000], ["M9", 199.000, 304.000], ["M9", 199.000, 306.000], ["M9", 199.000, 308.000], ["M9", 193.000, 292.000], ["M9", 193.000, 294.000], ["M9", 193.000, 296.000], ["M9", 193.000, 298.000], ["M9", 193.000, 300.000], ["M9", 193.000, 302.000], ["M9", 193.000, 304.000], ["M9", 193.000, 306.000], ["M9", 193.000, 308.000], ["M9", 253.000, 292.000], ["M9", 253.000, 294.000], ["M9", 253.000, 296.000], ["M9", 253.000, 298.000], ["M9", 253.000, 300.000], ["M9", 253.000, 302.000], ["M9", 253.000, 304.000], ["M9", 253.000, 306.000], ["M9", 253.000, 308.000], ["M9", 247.000, 292.000], ["M9", 247.000, 294.000], ["M9", 247.000, 296.000], ["M9", 247.000, 298.000], ["M9", 247.000, 300.000], ["M9", 247.000, 302.000], ["M9", 247.000, 304.000], ["M9", 247.000, 306.000], ["M9", 247.000, 308.000]]
