kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram7_64x256 = 0.3

# Lane outline at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16500
