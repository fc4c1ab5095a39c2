include = "signoff/kladno_ces.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kladno_ces.v"
def = "build/flow/6_final.def"
gds = "build/flow/results/asap7/kladno_ces/base/6_final.gds"

# the kit's LEF and Liberty; the behavioural models of rtl/models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kladno_ces_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kladno_ces_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and the 64 chains are built by the layout flow after synthesis"
