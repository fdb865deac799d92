# Logrunner-NNP partition (placed four times in the engine)
kind = "block"
kit = "asap7"

# planned 30,000 cells; ceiling at twice that
cells = 60000

[limits]
# the partition's share of the 3% static drop per rail; the top has the
# other 1.8% (measured at RTL freeze: partition 0.91%, top about 1.52%)
ir_drop_pct = 1.2

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze, 214.272 x 203.040 um
[[goal]]
figure = "die_area_um2"
max = 43506
