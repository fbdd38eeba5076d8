# ann_engine: the top level, spine and four ann_tile instances
kind = "block"
kit = "asap7"
cells = 64000                      # ceiling: twice the top's own estimate of 32,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% a rail; each tile has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 1.5

# core clock: 1.35 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.020]

# register port clock: 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# both clocks shift scan at 100 MHz
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# streams to and from the adjacent NoC bridge
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# register port from the SoC control fabric
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every timed port in scan shift, from the test controller
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# engine throughput with full bins: 0.4 query-leaf pairs a cycle at 16 slots a tile
[[goal]]
figure = "throughput_ratio"
value = "bench_pairs_per_kcycle / (25 * bench_query_slots)"
min = 1.0


# frozen outline: 349.164 x 424.440 um
[[goal]]
figure = "die_area_um2"
max = 148200
