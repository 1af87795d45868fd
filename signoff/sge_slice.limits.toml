kind = "block"
kit = "asap7"
cells = 48000  # twice the 24,000 cells planned for one slice

[limits]
ir_drop_pct = 0.3  # slice share of 3% at 1.25 times peak power, which is 2.4% at the workload's power

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw = { fakeregfile_128x64 = 2.5 }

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

# OUTLINE
# From RTL freeze: the slice's outline at 53% utilization, eight banks and
# its final cells (1,462 um2 of cells and 2,247 um2 of banks give 7,000 um2
# of core), with about 1% for the core margin.

[[goal]]
figure = "die_area_um2"
max = 7200
