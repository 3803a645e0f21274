# Bardejov-ACQ acquisition engine, 130 MHz grade: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; this ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode: the main clock at 130 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 244.379
uncertainty_ns = [0.05, 0.25]

# every clock shifts scan at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample and ring ports, shares of their own clock's period
[[timing.port]]
name = ["fe_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# channel-manager and test ports, and the drive and load of every port
[[timing.port]]
name = ["*"]
modes = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: one code period, and one hypothesis of 15 periods with its peak search
[[goal]]
figure = "bench_period_cycles"
max = 30000

[[goal]]
figure = "bench_hypothesis_cycles"
max = 455000

# outline, fixed at RTL freeze: 2,975.04 x 1,871.10 um die, 52% starting utilization, 1.59:1
[[goal]]
figure = "die_area_um2"
max = 5567000
