include = "signoff/pdoa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pdoa/synth/pdoa.v"
def = "build/pdoa/route/pdoa.def"
gds = "build/pdoa/final/pdoa.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pdoa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdoa_shift.sdc"]

# scan chains are stitched in the layout, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after the first global placement"
