include = "signoff/blm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/blm.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blm_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*"]
reason = "AXI attributes that the block never varies: 16-byte beats, INCR bursts, one cache and protection class"
