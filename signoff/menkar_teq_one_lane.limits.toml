# Menkar-TEQ one-lane derivative, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# sample input, south edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.06]

# LLR stream, north edge
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# register chain, west and east edges
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput and latency of the workload run, one lane
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 600

# outline 1.5 tall to 1 wide
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.49
max = 1.51
