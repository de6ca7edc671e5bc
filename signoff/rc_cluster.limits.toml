# Cluster partition: limits from the Rhone-CORR specification
kind = "block"
kit = "asap7"
cells = 116000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_64x256 = 1.0
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6788
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: 60% utilization of the routed cells and macros (9,397 + 8,020 um2)
[[goal]]
figure = "die_area_um2"
max = 29200
