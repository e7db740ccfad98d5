# Harperbrook-DEMOD limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                    # planned synthesized cells, with headroom

[limits]
ir_drop_pct = 3                  # static drop per rail

[timing]
max_delay_ns = 8.695             # crossings and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0                 # 50 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "smp_*"                   # west edge
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "car_*"                   # east edge, across a channel
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "host_*"                  # north edge, register port on reg_clk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"                       # tester at 25 MHz
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_max_symbol_cycles"   # FIGURE symbol_cycles, worst run
max = 20000

[[goal]]
figure = "die_area_um2"              # outline frozen with the RTL: 2,180.64 x 1,368.36 um
max = 2984000
