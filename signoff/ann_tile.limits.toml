# ann_tile: the search tile, one hardened partition placed four times
kind = "block"
kit = "asap7"
cells = 144000                     # ceiling: twice the tile's estimate of 72,000

[limits]
ir_drop_pct = 1.0                  # the tile's share of 3% a rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5

# core clock: 1.35 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# a pass of QUERY_SLOTS queries against one leaf
[[goal]]
figure = "bench_pass_cycles"
max = 160

# frozen outline at 62% utilization: 72.036 x 184.680 um
[[goal]]
figure = "die_area_um2"
max = 13304
