include = "signoff/brx.limits.toml"
design = "design.json"

[files]
synth = "build/brx/synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

[[mode]]
name = "func_10g"
sdc = ["constraints/brx_func_10g.sdc"]

[[mode]]
name = "func_1g"
sdc = ["constraints/brx_func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it; the RTL has the scan ports only"

# Clock, reset and test inputs come from the chip's clock and reset buffers,
# the same drive as the other inputs.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift every port is timed to scan_clk with the tester's budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The line clocks stay defined in shift for the mux enable synchronizers.
[[timing.clock]]
name = "pcs10_clk"
modes = ["shift"]
period_ns = 3.103
uncertainty_ns = [0.008, 0.093]

[[timing.clock]]
name = "pcs1_clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]
