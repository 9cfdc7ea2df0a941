include = "signoff/nbe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nbe.v"
def = "build/flow/results/asap7/nbe/base/6_final.def"
gds = "build/flow/results/asap7/nbe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbe_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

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
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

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
input_ns = [0.0, 0.45]

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "force_data*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "force_valid"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "force_ready"
modes = ["shift"]
input_ns = [0.0, 0.5]
