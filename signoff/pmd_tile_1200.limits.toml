kind = "block"
kit = "asap7"
cells = 54000

# the 3% static drop shared 0.3% tile and 2.7% top at the 1.2 GHz grade, since the tile drew 0.21% at 1.0625 GHz
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# the outline of release 1.1, so that the grade's tile drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 6800
