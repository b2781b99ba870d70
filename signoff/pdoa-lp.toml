include = ["signoff/pdoa-lp.limits.toml", "signoff/pdoa.common.toml", "signoff/pdoa.sources.toml"]
design = "lp/pdoa-lp.json"
patience = 3

# build folder of the make run, as make's BUILD
[vars]
build = "build/pdoa-lp"

[files]
synth = "$build/synth/pdoa.v"
def = "$build/final/pdoa.def"
gds = "$build/final/pdoa.gds"
