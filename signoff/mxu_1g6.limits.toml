# Sastamala-MXU engine, 1.6 GHz grade: the targets of the specification at a 625 ps engine clock
kind = "block"
kit = "asap7"

# ceiling, twice the planned 80,000 placed cells
cells = 160000

[limits]
# 3% per rail at 1.25 times the sustained tile's power; static drop scales with current, so 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# clocks

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift"]
period_ns = 20.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# port budgets, as shares of the period of the port's clock

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["ptw_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput over the sustained workload of 128-row tiles with K of 256
[[goal]]
figure = "bench_mac_utilization_pct"
min = 95.0

# the outline of release 1.0, so that the grade fits the same tile: die 229.824 x 177.390 um
[[goal]]
figure = "die_area_um2"
min = 40768.0
max = 40769.0
