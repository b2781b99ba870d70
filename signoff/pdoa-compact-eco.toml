# Leakage recovery of the compact derivative, on its closed database
include = ["signoff/pdoa-compact.limits.toml", "signoff/pdoa.common.toml", "signoff/pdoa-compact.sources.toml"]
design = "design.json"
patience = 3

# build folder of the make run, as make's BUILD
[vars]
build = "build/pdoa-compact"

[files]
synth = "build/pdoa/synth/pdoa.v"
def = "$build/eco/pdoa.def"
gds = "$build/eco/pdoa.gds"

# the leakage ECO only swaps threshold flavors of the closed layout
[frozen]
start = "$build/final/pdoa.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the ECO changes the masters of logic cells in place, to flavors of the same function and footprint, and leaves the pins, the outline, every cell's place and the clock tree's cells as they were"

# the ECO may not raise leakage above the closed derivative's, 1.0717 mW at TT with the SRAMs' 1.031 mW (its whole
# sign-off run on the mended RTL, df8b29f)
[[goal]]
figure = "leakage_power_mw"
max = 1.0718
