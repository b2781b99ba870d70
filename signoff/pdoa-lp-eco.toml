include = ["signoff/pdoa-lp.limits.toml", "signoff/pdoa.common.toml", "signoff/pdoa.sources.toml"]
design = "lp/pdoa-lp.json"
patience = 3

# build folder of the make run, as make's BUILD
[vars]
build = "build/pdoa-lp"

[files]
synth = "$build/synth/pdoa.v"
def = "$build/eco/pdoa.def"
gds = "$build/eco/pdoa.gds"

# the leakage recovery only swaps threshold flavors of the closed layout;
# the macro clock gates drive clocks and keep theirs
[frozen]
start = "$build/final/pdoa.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the recovery changes the masters of logic cells in place, to flavors of the same function and footprint, and leaves the pins, the outline, every cell's place and the clock tree's cells, the macro clock gates included, as they were"

# the recovery may not raise leakage above the closed layout's, 1.0670 mW
# at TT with the SRAMs (pdoa-lp's record run on the mended RTL, df8b29f)
[[goal]]
figure = "leakage_power_mw"
max = 1.0670
