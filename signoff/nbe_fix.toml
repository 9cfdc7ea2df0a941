include = "signoff/nbe_respin.limits.toml"
design = "eco/fix/design.json"

# Release 1.7.1: force_valid masked by the scatter's reset copy, made in
# metal only on the routed 1.7 block with one of its spare gates. The RTL,
# bench, model and cases are the 1.7 sources with the patches of eco/fix,
# under build/fix/src; the synthesis of that RTL is the netlist that the
# layout must equal.
[files]
synth = "build/fix/synth/nbe.v"
def = "build/fix/flow/results/asap7/nbe/base/6_final.def"
gds = "build/fix/flow/results/asap7/nbe/base/6_final.gds"

[frozen]
start = "build/respin/flow/results/asap7/nbe/base/6_final.def"
keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 1.7.1 is a metal-only change on the routed 1.7 block: its cells, their places and the fill, the clock tree with its sinks, the outline and the pins stay those of 1.7, and only wires and vias change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's nets: the spare's new output, the net that it taps at the
# reset copy, the tie net that its inputs leave and the net that the port
# buffer's input leaves, which is routed again and taps the spare too; and
# the neighbours that the router moves round that net (4 in run 36).
[[goal]]
figure = "nets_rerouted"
max = 10

[[mode]]
name = "func"
sdc = ["constraints/fast/nbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/nbe_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The rule checks of tb/nbe_rules.sv are bound into the design, which the
# design's own bench must not do, so they run as an extra bench of the same
# top, with the runs of tb/runs.txt and tb/rules_runs.txt. They bind to the
# SRAM models and the top's ports, which the mutant check keeps by name.
[[extra_bench]]
top = "nbe_tb"
files = ["build/fix/src/tb/nbe_tb.sv", "build/fix/src/tb/nbe_rules.sv"]
plusargs = [
  "+test=workload +cases=build/fix/cases",
  "+test=random +seed=1 +cases=build/fix/cases",
  "+test=random +seed=2 +gaps +backpressure +cases=build/fix/cases",
  "+test=stall +seed=3 +gaps +cases=build/fix/cases",
  "+test=drain +seed=4 +backpressure +cases=build/fix/cases",
  "+test=steps +seed=5 +cases=build/fix/cases",
  "+test=edges +seed=6 +cases=build/fix/cases",
  "+test=reset +seed=7 +cases=build/fix/cases",
  "+test=fifo_full +seed=8 +gaps +cases=build/fix/cases",
  "+test=reset +seed=12 +gaps +backpressure +cases=build/fix/cases",
  "+test=fifo_full +seed=11 +backpressure +cases=build/fix/cases",
  "+test=edges +seed=10 +gaps +backpressure +cases=build/fix/cases",
  "+test=cycles +conflict_free +cases=build/fix/cases",
  "+test=discard +seed=13 +cases=build/fix/cases",
  "+test=discard +seed=14 +gaps +backpressure +cases=build/fix/cases",
  "+test=reset_drain +seed=15 +verilator+seed+1 +cases=build/fix/cases",
  "+test=reset_drain +seed=16 +verilator+seed+2 +cases=build/fix/cases",
  "+test=reset_drain +seed=17 +verilator+seed+5 +cases=build/fix/cases",
]

# bit 126 taken as word 1,023 leaves the port instead of at its read
[[fault]]
name = "port_capture"
build = "patch -d build/fix/src -p1 -s < eco/metal/faults/port_capture.patch"
fails = "bench"

# the discard flag divided at the read of word 1,023, as bit 126's is,
# instead of where the drain stands in the stream
[[fault]]
name = "divide_at_read"
build = "patch -d build/fix/src -p1 -s < eco/metal/faults/divide_at_read.patch"
fails = "bench"

# force_valid the output register's valid flop again, as in 1.7
[[fault]]
name = "unmasked"
build = "patch -d build/fix/src -p1 -s < eco/fix/faults/unmasked.patch"
fails = "bench"

# the FIFO's read port clocked in write cycles instead of read cycles
[[fault]]
name = "read_gate"
build = "patch -d build/fix/src -p1 -s < lp/faults/read_gate.patch"
fails = "bench"

[[allow]]
what = "constant_output"
names = ["force_data[120]", "force_data[121]", "force_data[122]", "force_data[123]", "force_data[124]"]
reason = "bits 124 to 120 of the force word are zero by its format"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.167]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "in_data*"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "force_data*"
modes = ["shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "force_valid"
modes = ["shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "force_ready"
modes = ["shift"]
input_ns = [0.0, 0.417]

# Static IR is fed where the top level's M8 straps cross the block's M7
# straps. Each supply has an M8 strap every 21.6 um, VSS half a pitch above
# VDD. The points are written from the final DEF by make power-sources.
[power]
sources.VDD = [["M7", 5.248, 5.400], ["M7", 5.248, 27.000], ["M7", 5.248, 48.600], ["M7", 5.248, 70.200], ["M7", 5.248, 91.800], ["M7", 5.248, 113.400], ["M7", 5.248, 135.000], ["M7", 5.248, 156.600], ["M7", 10.648, 5.400], ["M7", 10.648, 27.000], ["M7", 10.648, 48.600], ["M7", 10.648, 70.200], ["M7", 10.648, 91.800], ["M7", 10.648, 113.400], ["M7", 10.648, 135.000], ["M7", 10.648, 156.600], ["M7", 16.048, 5.400], ["M7", 16.048, 27.000], ["M7", 16.048, 48.600], ["M7", 16.048, 70.200], ["M7", 16.048, 91.800], ["M7", 16.048, 113.400], ["M7", 16.048, 135.000], ["M7", 16.048, 156.600], ["M7", 21.448, 5.400], ["M7", 21.448, 27.000], ["M7", 21.448, 48.600], ["M7", 21.448, 70.200], ["M7", 21.448, 91.800], ["M7", 21.448, 113.400], ["M7", 21.448, 135.000], ["M7", 21.448, 156.600], ["M7", 26.848, 5.400], ["M7", 26.848, 27.000], ["M7", 26.848, 48.600], ["M7", 26.848, 70.200], ["M7", 26.848, 91.800], ["M7", 26.848, 113.400], ["M7", 26.848, 135.000], ["M7", 26.848, 156.600], ["M7", 32.248, 5.400], ["M7", 32.248, 27.000], ["M7", 32.248, 48.600], ["M7", 32.248, 70.200], ["M7", 32.248, 91.800], ["M7", 32.248, 113.400], ["M7", 32.248, 135.000], ["M7", 32.248, 156.600], ["M7", 37.648, 5.400], ["M7", 37.648, 27.000], ["M7", 37.648, 48.600], ["M7", 37.648, 70.200], ["M7", 37.648, 91.800], ["M7", 37.648, 113.400], ["M7", 37.648, 135.000], ["M7", 37.648, 156.600], ["M7", 43.048, 5.400], ["M7", 43.048, 27.000], ["M7", 43.048, 48.600], ["M7", 43.048, 70.200], ["M7", 43.048, 91.800], ["M7", 43.048, 113.400], ["M7", 43.048, 135.000], ["M7", 43.048, 156.600], ["M7", 48.448, 5.400], ["M7", 48.448, 27.000], ["M7", 48.448, 48.600], ["M7", 48.448, 70.200], ["M7", 48.448, 91.800], ["M7", 48.448, 113.400], ["M7", 48.448, 135.000], ["M7", 48.448, 156.600], ["M7", 53.848, 5.400], ["M7", 53.848, 27.000], ["M7", 53.848, 48.600], ["M7", 53.848, 70.200], ["M7", 53.848, 91.800], ["M7", 53.848, 113.400], ["M7", 53.848, 135.000], ["M7", 53.848, 156.600], ["M7", 59.248, 5.400], ["M7", 59.248, 27.000], ["M7", 59.248, 48.600], ["M7", 59.248, 70.200], ["M7", 59.248, 91.800], ["M7", 59.248, 113.400], ["M7", 59.248, 135.000], ["M7", 59.248, 156.600], ["M7", 64.648, 5.400], ["M7", 64.648, 27.000], ["M7", 64.648, 48.600], ["M7", 64.648, 70.200], ["M7", 64.648, 91.800], ["M7", 64.648, 113.400], ["M7", 64.648, 135.000], ["M7", 64.648, 156.600], ["M7", 70.048, 5.400], ["M7", 70.048, 27.000], ["M7", 70.048, 48.600], ["M7", 70.048, 70.200], ["M7", 70.048, 91.800], ["M7", 70.048, 113.400], ["M7", 70.048, 135.000], ["M7", 70.048, 156.600], ["M7", 75.448, 5.400], ["M7", 75.448, 27.000], ["M7", 75.448, 48.600], ["M7", 75.448, 70.200], ["M7", 75.448, 91.800], ["M7", 75.448, 113.400], ["M7", 75.448, 135.000], ["M7", 75.448, 156.600], ["M7", 80.848, 5.400], ["M7", 80.848, 27.000], ["M7", 80.848, 48.600], ["M7", 80.848, 70.200], ["M7", 80.848, 91.800], ["M7", 80.848, 113.400], ["M7", 80.848, 135.000], ["M7", 80.848, 156.600], ["M7", 86.248, 5.400], ["M7", 86.248, 27.000], ["M7", 86.248, 48.600], ["M7", 86.248, 70.200], ["M7", 86.248, 91.800], ["M7", 86.248, 113.400], ["M7", 86.248, 135.000], ["M7", 86.248, 156.600], ["M7", 91.648, 5.400], ["M7", 91.648, 27.000], ["M7", 91.648, 48.600], ["M7", 91.648, 70.200], ["M7", 91.648, 91.800], ["M7", 91.648, 113.400], ["M7", 91.648, 135.000], ["M7", 91.648, 156.600], ["M7", 97.048, 5.400], ["M7", 97.048, 27.000], ["M7", 97.048, 48.600], ["M7", 97.048, 70.200], ["M7", 97.048, 91.800], ["M7", 97.048, 113.400], ["M7", 97.048, 135.000], ["M7", 97.048, 156.600], ["M7", 102.448, 5.400], ["M7", 102.448, 27.000], ["M7", 102.448, 48.600], ["M7", 102.448, 70.200], ["M7", 102.448, 91.800], ["M7", 102.448, 113.400], ["M7", 102.448, 135.000], ["M7", 102.448, 156.600], ["M7", 107.848, 5.400], ["M7", 107.848, 27.000], ["M7", 107.848, 48.600], ["M7", 107.848, 70.200], ["M7", 107.848, 91.800], ["M7", 107.848, 113.400], ["M7", 107.848, 135.000], ["M7", 107.848, 156.600], ["M7", 113.248, 5.400], ["M7", 113.248, 27.000], ["M7", 113.248, 48.600], ["M7", 113.248, 70.200], ["M7", 113.248, 91.800], ["M7", 113.248, 113.400], ["M7", 113.248, 135.000], ["M7", 113.248, 156.600], ["M7", 118.648, 5.400], ["M7", 118.648, 27.000], ["M7", 118.648, 48.600], ["M7", 118.648, 70.200], ["M7", 118.648, 91.800], ["M7", 118.648, 113.400], ["M7", 118.648, 135.000], ["M7", 118.648, 156.600], ["M7", 124.048, 5.400], ["M7", 124.048, 27.000], ["M7", 124.048, 48.600], ["M7", 124.048, 70.200], ["M7", 124.048, 91.800], ["M7", 124.048, 113.400], ["M7", 124.048, 135.000], ["M7", 124.048, 156.600], ["M7", 129.448, 5.400], ["M7", 129.448, 27.000], ["M7", 129.448, 48.600], ["M7", 129.448, 70.200], ["M7", 129.448, 91.800], ["M7", 129.448, 113.400], ["M7", 129.448, 135.000], ["M7", 129.448, 156.600], ["M7", 134.848, 5.400], ["M7", 134.848, 27.000], ["M7", 134.848, 48.600], ["M7", 134.848, 70.200], ["M7", 134.848, 91.800], ["M7", 134.848, 113.400], ["M7", 134.848, 135.000], ["M7", 134.848, 156.600], ["M7", 140.248, 5.400], ["M7", 140.248, 27.000], ["M7", 140.248, 48.600], ["M7", 140.248, 70.200], ["M7", 140.248, 91.800], ["M7", 140.248, 113.400], ["M7", 140.248, 135.000], ["M7", 140.248, 156.600], ["M7", 145.648, 5.400], ["M7", 145.648, 27.000], ["M7", 145.648, 48.600], ["M7", 145.648, 70.200], ["M7", 145.648, 91.800], ["M7", 145.648, 113.400], ["M7", 145.648, 135.000], ["M7", 145.648, 156.600], ["M7", 151.048, 5.400], ["M7", 151.048, 27.000], ["M7", 151.048, 48.600], ["M7", 151.048, 70.200], ["M7", 151.048, 91.800], ["M7", 151.048, 113.400], ["M7", 151.048, 135.000], ["M7", 151.048, 156.600], ["M7", 156.448, 5.400], ["M7", 156.448, 27.000], ["M7", 156.448, 48.600], ["M7", 156.448, 70.200], ["M7", 156.448, 91.800], ["M7", 156.448, 113.400], ["M7", 156.448, 135.000], ["M7", 156.448, 156.600], ["M7", 161.848, 5.400], ["M7", 161.848, 27.000], ["M7", 161.848, 48.600], ["M7", 161.848, 70.200], ["M7", 161.848, 91.800], ["M7", 161.848, 113.400], ["M7", 161.848, 135.000], ["M7", 161.848, 156.600], ["M7", 167.248, 5.400], ["M7", 167.248, 27.000], ["M7", 167.248, 48.600], ["M7", 167.248, 70.200], ["M7", 167.248, 91.800], ["M7", 167.248, 113.400], ["M7", 167.248, 135.000], ["M7", 167.248, 156.600], ["M7", 172.648, 5.400], ["M7", 172.648, 27.000], ["M7", 172.648, 48.600], ["M7", 172.648, 70.200], ["M7", 172.648, 91.800], ["M7", 172.648, 113.400], ["M7", 172.648, 135.000], ["M7", 172.648, 156.600], ["M7", 178.048, 5.400], ["M7", 178.048, 27.000], ["M7", 178.048, 48.600], ["M7", 178.048, 70.200], ["M7", 178.048, 91.800], ["M7", 178.048, 113.400], ["M7", 178.048, 135.000], ["M7", 178.048, 156.600], ["M7", 183.448, 5.400], ["M7", 183.448, 27.000], ["M7", 183.448, 48.600], ["M7", 183.448, 70.200], ["M7", 183.448, 91.800], ["M7", 183.448, 113.400], ["M7", 183.448, 135.000], ["M7", 183.448, 156.600], ["M7", 188.848, 5.400], ["M7", 188.848, 27.000], ["M7", 188.848, 48.600], ["M7", 188.848, 70.200], ["M7", 188.848, 91.800], ["M7", 188.848, 113.400], ["M7", 188.848, 135.000], ["M7", 188.848, 156.600], ["M7", 194.248, 5.400], ["M7", 194.248, 27.000], ["M7", 194.248, 48.600], ["M7", 194.248, 70.200], ["M7", 194.248, 91.800], ["M7", 194.248, 113.400], ["M7", 194.248, 135.000], ["M7", 194.248, 156.600], ["M7", 199.648, 5.400], ["M7", 199.648, 27.000], ["M7", 199.648, 48.600], ["M7", 199.648, 70.200], ["M7", 199.648, 91.800], ["M7", 199.648, 113.400], ["M7", 199.648, 135.000], ["M7", 199.648, 156.600], ["M7", 205.048, 5.400], ["M7", 205.048, 27.000], ["M7", 205.048, 48.600], ["M7", 205.048, 70.200], ["M7", 205.048, 91.800], ["M7", 205.048, 113.400], ["M7", 205.048, 135.000], ["M7", 205.048, 156.600], ["M7", 210.448, 5.400], ["M7", 210.448, 27.000], ["M7", 210.448, 48.600], ["M7", 210.448, 70.200], ["M7", 210.448, 91.800], ["M7", 210.448, 113.400], ["M7", 210.448, 135.000], ["M7", 210.448, 156.600], ["M7", 215.848, 5.400], ["M7", 215.848, 27.000], ["M7", 215.848, 48.600], ["M7", 215.848, 70.200], ["M7", 215.848, 91.800], ["M7", 215.848, 113.400], ["M7", 215.848, 135.000], ["M7", 215.848, 156.600], ["M7", 221.248, 5.400], ["M7", 221.248, 27.000], ["M7", 221.248, 48.600], ["M7", 221.248, 70.200], ["M7", 221.248, 91.800], ["M7", 221.248, 113.400], ["M7", 221.248, 135.000], ["M7", 221.248, 156.600], ["M7", 226.648, 5.400], ["M7", 226.648, 27.000], ["M7", 226.648, 48.600], ["M7", 226.648, 70.200], ["M7", 226.648, 91.800], ["M7", 226.648, 113.400], ["M7", 226.648, 135.000], ["M7", 226.648, 156.600]]
sources.VSS = [["M7", 4.160, 16.200], ["M7", 4.160, 37.800], ["M7", 4.160, 59.400], ["M7", 4.160, 81.000], ["M7", 4.160, 102.600], ["M7", 4.160, 124.200], ["M7", 4.160, 145.800], ["M7", 9.560, 16.200], ["M7", 9.560, 37.800], ["M7", 9.560, 59.400], ["M7", 9.560, 81.000], ["M7", 9.560, 102.600], ["M7", 9.560, 124.200], ["M7", 9.560, 145.800], ["M7", 14.960, 16.200], ["M7", 14.960, 37.800], ["M7", 14.960, 59.400], ["M7", 14.960, 81.000], ["M7", 14.960, 102.600], ["M7", 14.960, 124.200], ["M7", 14.960, 145.800], ["M7", 20.360, 16.200], ["M7", 20.360, 37.800], ["M7", 20.360, 59.400], ["M7", 20.360, 81.000], ["M7", 20.360, 102.600], ["M7", 20.360, 124.200], ["M7", 20.360, 145.800], ["M7", 25.760, 16.200], ["M7", 25.760, 37.800], ["M7", 25.760, 59.400], ["M7", 25.760, 81.000], ["M7", 25.760, 102.600], ["M7", 25.760, 124.200], ["M7", 25.760, 145.800], ["M7", 31.160, 16.200], ["M7", 31.160, 37.800], ["M7", 31.160, 59.400], ["M7", 31.160, 81.000], ["M7", 31.160, 102.600], ["M7", 31.160, 124.200], ["M7", 31.160, 145.800], ["M7", 36.560, 16.200], ["M7", 36.560, 37.800], ["M7", 36.560, 59.400], ["M7", 36.560, 81.000], ["M7", 36.560, 102.600], ["M7", 36.560, 124.200], ["M7", 36.560, 145.800], ["M7", 41.960, 16.200], ["M7", 41.960, 37.800], ["M7", 41.960, 59.400], ["M7", 41.960, 81.000], ["M7", 41.960, 102.600], ["M7", 41.960, 124.200], ["M7", 41.960, 145.800], ["M7", 47.360, 16.200], ["M7", 47.360, 37.800], ["M7", 47.360, 59.400], ["M7", 47.360, 81.000], ["M7", 47.360, 102.600], ["M7", 47.360, 124.200], ["M7", 47.360, 145.800], ["M7", 52.760, 16.200], ["M7", 52.760, 37.800], ["M7", 52.760, 59.400], ["M7", 52.760, 81.000], ["M7", 52.760, 102.600], ["M7", 52.760, 124.200], ["M7", 52.760, 145.800], ["M7", 58.160, 16.200], ["M7", 58.160, 37.800], ["M7", 58.160, 59.400], ["M7", 58.160, 81.000], ["M7", 58.160, 102.600], ["M7", 58.160, 124.200], ["M7", 58.160, 145.800], ["M7", 63.560, 16.200], ["M7", 63.560, 37.800], ["M7", 63.560, 59.400], ["M7", 63.560, 81.000], ["M7", 63.560, 102.600], ["M7", 63.560, 124.200], ["M7", 63.560, 145.800], ["M7", 68.960, 16.200], ["M7", 68.960, 37.800], ["M7", 68.960, 59.400], ["M7", 68.960, 81.000], ["M7", 68.960, 102.600], ["M7", 68.960, 124.200], ["M7", 68.960, 145.800], ["M7", 74.360, 16.200], ["M7", 74.360, 37.800], ["M7", 74.360, 59.400], ["M7", 74.360, 81.000], ["M7", 74.360, 102.600], ["M7", 74.360, 124.200], ["M7", 74.360, 145.800], ["M7", 79.760, 16.200], ["M7", 79.760, 37.800], ["M7", 79.760, 59.400], ["M7", 79.760, 81.000], ["M7", 79.760, 102.600], ["M7", 79.760, 124.200], ["M7", 79.760, 145.800], ["M7", 85.160, 16.200], ["M7", 85.160, 37.800], ["M7", 85.160, 59.400], ["M7", 85.160, 81.000], ["M7", 85.160, 102.600], ["M7", 85.160, 124.200], ["M7", 85.160, 145.800], ["M7", 90.560, 16.200], ["M7", 90.560, 37.800], ["M7", 90.560, 59.400], ["M7", 90.560, 81.000], ["M7", 90.560, 102.600], ["M7", 90.560, 124.200], ["M7", 90.560, 145.800], ["M7", 95.960, 16.200], ["M7", 95.960, 37.800], ["M7", 95.960, 59.400], ["M7", 95.960, 81.000], ["M7", 95.960, 102.600], ["M7", 95.960, 124.200], ["M7", 95.960, 145.800], ["M7", 101.360, 16.200], ["M7", 101.360, 37.800], ["M7", 101.360, 59.400], ["M7", 101.360, 81.000], ["M7", 101.360, 102.600], ["M7", 101.360, 124.200], ["M7", 101.360, 145.800], ["M7", 106.760, 16.200], ["M7", 106.760, 37.800], ["M7", 106.760, 59.400], ["M7", 106.760, 81.000], ["M7", 106.760, 102.600], ["M7", 106.760, 124.200], ["M7", 106.760, 145.800], ["M7", 112.160, 16.200], ["M7", 112.160, 37.800], ["M7", 112.160, 59.400], ["M7", 112.160, 81.000], ["M7", 112.160, 102.600], ["M7", 112.160, 124.200], ["M7", 112.160, 145.800], ["M7", 117.560, 16.200], ["M7", 117.560, 37.800], ["M7", 117.560, 59.400], ["M7", 117.560, 81.000], ["M7", 117.560, 102.600], ["M7", 117.560, 124.200], ["M7", 117.560, 145.800], ["M7", 122.960, 16.200], ["M7", 122.960, 37.800], ["M7", 122.960, 59.400], ["M7", 122.960, 81.000], ["M7", 122.960, 102.600], ["M7", 122.960, 124.200], ["M7", 122.960, 145.800], ["M7", 128.360, 16.200], ["M7", 128.360, 37.800], ["M7", 128.360, 59.400], ["M7", 128.360, 81.000], ["M7", 128.360, 102.600], ["M7", 128.360, 124.200], ["M7", 128.360, 145.800], ["M7", 133.760, 16.200], ["M7", 133.760, 37.800], ["M7", 133.760, 59.400], ["M7", 133.760, 81.000], ["M7", 133.760, 102.600], ["M7", 133.760, 124.200], ["M7", 133.760, 145.800], ["M7", 139.160, 16.200], ["M7", 139.160, 37.800], ["M7", 139.160, 59.400], ["M7", 139.160, 81.000], ["M7", 139.160, 102.600], ["M7", 139.160, 124.200], ["M7", 139.160, 145.800], ["M7", 144.560, 16.200], ["M7", 144.560, 37.800], ["M7", 144.560, 59.400], ["M7", 144.560, 81.000], ["M7", 144.560, 102.600], ["M7", 144.560, 124.200], ["M7", 144.560, 145.800], ["M7", 149.960, 16.200], ["M7", 149.960, 37.800], ["M7", 149.960, 59.400], ["M7", 149.960, 81.000], ["M7", 149.960, 102.600], ["M7", 149.960, 124.200], ["M7", 149.960, 145.800], ["M7", 155.360, 16.200], ["M7", 155.360, 37.800], ["M7", 155.360, 59.400], ["M7", 155.360, 81.000], ["M7", 155.360, 102.600], ["M7", 155.360, 124.200], ["M7", 155.360, 145.800], ["M7", 160.760, 16.200], ["M7", 160.760, 37.800], ["M7", 160.760, 59.400], ["M7", 160.760, 81.000], ["M7", 160.760, 102.600], ["M7", 160.760, 124.200], ["M7", 160.760, 145.800], ["M7", 166.160, 16.200], ["M7", 166.160, 37.800], ["M7", 166.160, 59.400], ["M7", 166.160, 81.000], ["M7", 166.160, 102.600], ["M7", 166.160, 124.200], ["M7", 166.160, 145.800], ["M7", 171.560, 16.200], ["M7", 171.560, 37.800], ["M7", 171.560, 59.400], ["M7", 171.560, 81.000], ["M7", 171.560, 102.600], ["M7", 171.560, 124.200], ["M7", 171.560, 145.800], ["M7", 176.960, 16.200], ["M7", 176.960, 37.800], ["M7", 176.960, 59.400], ["M7", 176.960, 81.000], ["M7", 176.960, 102.600], ["M7", 176.960, 124.200], ["M7", 176.960, 145.800], ["M7", 182.360, 16.200], ["M7", 182.360, 37.800], ["M7", 182.360, 59.400], ["M7", 182.360, 81.000], ["M7", 182.360, 102.600], ["M7", 182.360, 124.200], ["M7", 182.360, 145.800], ["M7", 187.760, 16.200], ["M7", 187.760, 37.800], ["M7", 187.760, 59.400], ["M7", 187.760, 81.000], ["M7", 187.760, 102.600], ["M7", 187.760, 124.200], ["M7", 187.760, 145.800], ["M7", 193.160, 16.200], ["M7", 193.160, 37.800], ["M7", 193.160, 59.400], ["M7", 193.160, 81.000], ["M7", 193.160, 102.600], ["M7", 193.160, 124.200], ["M7", 193.160, 145.800], ["M7", 198.560, 16.200], ["M7", 198.560, 37.800], ["M7", 198.560, 59.400], ["M7", 198.560, 81.000], ["M7", 198.560, 102.600], ["M7", 198.560, 124.200], ["M7", 198.560, 145.800], ["M7", 203.960, 16.200], ["M7", 203.960, 37.800], ["M7", 203.960, 59.400], ["M7", 203.960, 81.000], ["M7", 203.960, 102.600], ["M7", 203.960, 124.200], ["M7", 203.960, 145.800], ["M7", 209.360, 16.200], ["M7", 209.360, 37.800], ["M7", 209.360, 59.400], ["M7", 209.360, 81.000], ["M7", 209.360, 102.600], ["M7", 209.360, 124.200], ["M7", 209.360, 145.800], ["M7", 214.760, 16.200], ["M7", 214.760, 37.800], ["M7", 214.760, 59.400], ["M7", 214.760, 81.000], ["M7", 214.760, 102.600], ["M7", 214.760, 124.200], ["M7", 214.760, 145.800], ["M7", 220.160, 16.200], ["M7", 220.160, 37.800], ["M7", 220.160, 59.400], ["M7", 220.160, 81.000], ["M7", 220.160, 102.600], ["M7", 220.160, 124.200], ["M7", 220.160, 145.800], ["M7", 225.560, 16.200], ["M7", 225.560, 37.800], ["M7", 225.560, 59.400], ["M7", 225.560, 81.000], ["M7", 225.560, 102.600], ["M7", 225.560, 124.200], ["M7", 225.560, 145.800]]
