# frl_bridge_deep: limits of the deep-buffer derivative of the power revision. Periods and budgets are per mode.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# Functional mode: four asynchronous clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "sdi_clk"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.008, 0.2021]

[[timing.clock]]
name = "frl_clk"
modes = ["func"]
period_ns = 3.6
uncertainty_ns = [0.008, 0.108]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# Scan shift: one test clock on every clock port
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# SDI ingress, west edge
[[timing.port]]
name = "sdi_rx*"
modes = ["func"]
input_ns = [0.0, 3.0]

# FRL egress, east edge
[[timing.port]]
name = "frl_tx*"
modes = ["func"]
output_ns = [0.0, 1.45]

# Register ring, north edge
[[timing.port]]
name = "ring_rx*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_tx*"
modes = ["func"]
output_ns = [0.0, 10.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained raster rate carried end to end
[[goal]]
figure = "bench_raster_mpix_s"
min = 2376

# Outline: a goal on die_area_um2 joins at the derivative's RTL freeze

# Power at the workload, the power revision's budget kept by the derivative
[[goal]]
figure = "power_mw"
max = 38.0

[[goal]]
figure = "clock_power_mw"
max = 3.42
