# Logrunner-NNP engine top level
kind = "block"
kit = "asap7"

# planned 17,000 cells of its own; ceiling at twice that
cells = 34000

[limits]
# the top level's share of the 3% static drop per rail; the partition has
# the other 1.2%
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the top's own macros; the partition brings its own run's power
[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# neighbor records from the adjacent builder
[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# force records to the integrator across the tile
[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# sustained neighbor rate of the workload run
[[goal]]
figure = "bench_neighbors_per_kcycle"
min = 950

# L outline fixed at RTL freeze: bounding box 544.320 x 410.400 um, with the
# router's notch of 97.632 x 205.200 um at the northeast corner
[[goal]]
figure = "die_area_um2"
max = 223389
