kind = "block"
kit = "asap7"
cells = 34000  # twice the 17,000 cells planned for the top's own logic

[limits]
ir_drop_pct = 2.1  # top share of 3% at 1.25 times peak power, which is 2.4% at the workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw = { fakeregfile_128x64 = 2.5, fakeram7_64x256 = 4.0 }

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# PORTS

[[timing.port]]
name = ["lnk_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["smem_*", "pt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT

[[goal]]
figure = "bench_stream_plain_pct"
min = 99.5

[[goal]]
figure = "bench_stream_bf16t_pct"
min = 99.5

[[goal]]
figure = "bench_stream_fp32t_pct"
min = 99.5

[[goal]]
figure = "bench_stream_fp8t_pct"
min = 49.75

[[goal]]
figure = "bench_rwrite_pct"
min = 99.5

# OUTLINE
# From RTL freeze: the engine's outline at 53% utilization, with each slice
# counted as a macro of its own outline (four slices of 7,117 um2, the three
# top SRAMs of 2,118 um2 and 9,868 um2 of the top's cells give 76,300 um2).

[[goal]]
figure = "die_area_um2"
max = 76300
