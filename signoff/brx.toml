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
