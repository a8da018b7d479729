kind = "block"
kit = "asap7"
cells = 36000

# the 3% static drop shared 0.3% tile and 2.7% top at the 1.2 GHz grade, since the tile drew 0.21% at 1.0625 GHz
[limits]
ir_drop_pct = 2.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# banks drawn at 5 and 2 mW at 1.0625 GHz, scaled to 1.2 GHz and rounded up
[power.macro_mw]
fakeram_256x128 = 5.7
fakeram7_256x32 = 2.3

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets: the statement's external delays, held in ps at the faster clock, since the wires to the
# neighbours and across the die do not shrink with the period

# particle link
[[timing.port]]
name = "part_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# readout link
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# field bus
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained deposit rate, as a share of the tiles' capacity
[[goal]]
figure = "deposit_rate"
value = "bench_particles_per_kcycle / (250 * bench_deposit_lanes)"
min = 1.0

# the outline of release 1.1: the grade is a drop-in for the cluster floorplan
[[goal]]
figure = "die_area_um2"
max = 92200
