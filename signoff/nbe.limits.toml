# Rennesa-NBE sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# ceiling of twice the planned 50,000 placed cells
cells = 100000

[limits]
# the block's share of the 3% per rail; the top-level M8 and M9 grid keeps 2%
ir_drop_pct = 1

# core clock, functional and scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# inbound port
[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

# force port
[[timing.port]]
name = "force_data*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "force_valid"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "force_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

# signals on M1 to M7; M8 and M9 belong to the top-level grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for static IR, one access every cycle
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# sustained rate on the 1,024-atom water box, percent of peak
[[goal]]
figure = "bench_sustained_pct"
min = 85

# outline frozen with the RTL: die 247.212 x 179.280 um, sized for 54% starting
# utilization at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 44321
