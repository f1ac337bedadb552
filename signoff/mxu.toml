include = "signoff/mxu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/mxu/1_synth.v"
def = "build/flow/mxu/6_final.def"
gds = "build/flow/mxu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, after synthesis"
