kind = "block"
kit = "asap7"

# ceiling at twice the estimate of 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["tclk"]
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["tclk_phase*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# port budgets by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# the scan ports of group g count from their own phase clock forwarded on scan_phase_clk[g]
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# incompressible 8 KB blocks back to back, in steady state
[[goal]]
figure = "bench_incompressible_cycles_per_byte"
max = 18.05

# outline fixed at RTL freeze: 282 x 188 um, 1.5:1, at 53% utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
min = 52500
max = 53016

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
