kind = "block"
kit = "asap7"
# Top estimate corrected at RTL freeze to its synthesized size (about 79,000
# cells): the first estimate of 18,000 could not hold its 17,000 flip-flops.
cells = 80000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "lanes_off"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "lanes_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "axiw_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.693]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axir_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cmd_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func", "lanes_off"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_write_beats_per_kcycle"
min = 1000

# Outline with every lane at 54% utilization, 2:1 (about 594 x 297 um)
[[goal]]
figure = "die_area_um2"
max = 176500

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
