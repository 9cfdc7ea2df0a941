# Rennesa-NBE release 1.8 limits: the 1.7 engine in a portrait outline for
# engine columns, long edge north-south, in the area of the 1.4 die; every
# other target of 1.7 stands
kind = "block"
kit = "asap7"

# ceiling of twice the planned 50,000 placed cells
cells = 100000

[limits]
# the block's share of the 3% per rail; the top-level M8 and M9 grid keeps 2%
ir_drop_pct = 1

# core clock at 1.2 GHz, and scan shift at 100 MHz as before; uncertainty is
# jitter and margin, so it stays in picoseconds
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets keep the 1.0 split of each period between the top and the
# block: 45% in and 50% out at the inbound port, 40% out and 50% in at the
# force port

# inbound port
[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.417]

# force port
[[timing.port]]
name = "force_data*"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "force_valid"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "force_ready"
modes = ["func"]
input_ns = [0.0, 0.417]

# signals on M1 to M7; M8 and M9 belong to the top-level grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for static IR, one access every cycle at 1.2 GHz: the 1.0
# figures at 1.0 GHz times 1.2
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeregfile_128x64 = 1.8

# sustained rate on the 1,024-atom water box, percent of peak
[[goal]]
figure = "bench_sustained_pct"
min = 85

# the area of the 1.4 die (85% of the 1.0 die), now at 1:1.4 with the long
# edge north-south
[[goal]]
figure = "die_area_um2"
max = 37672

# power on the water-box workload at TT, the SRAMs' access figures above
# included: the release 1.2 goal of 66 mW at the same energy a cycle
[[goal]]
figure = "power_mw"
max = 79
