kind = "block"
kit = "asap7"
cells = 140000                  # twice the planned size of about 70,000 cells at LAGS 72

[timing]

# CLOCK
# The 1.6 GHz grade. Port budgets and uncertainty stay in picoseconds.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["sub*"]
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = ["sample_en"]
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.310]

# SCAN PORTS AND SHIFT MODE
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
# The whole sustained workload run gives the activity for power.
workload = "test=workload"
from_ns = 0

[[goal]]
figure = "bench_samples_per_enable"
min = 1.0

[[goal]]
figure = "bench_samples_per_estimate"
max = 4096

[[goal]]
figure = "bench_latency_cycles"
max = 28

# OUTLINE
# Fixed at RTL freeze: die 265.518 x 143.640 um, core at 63% utilization.
[[goal]]
figure = "die_area_um2"
min = 38100
max = 38180
