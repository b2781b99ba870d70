include = ["signoff/pdoa.limits.toml", "signoff/pdoa.common.toml", "signoff/pdoa.sources.toml"]
design = "eco/pdoa-metal.json"
patience = 3

# build folder of the make run, as make's BUILD
[vars]
build = "build/pdoa"

[files]
synth = "$build/metal/synth/pdoa.v"
def = "$build/metal/pdoa.def"
gds = "$build/metal/pdoa.gds"

# The fix rewires spare cells of the spare base and adds, removes or moves
# no cell, fill included. New wires lie on M2 to M4, so the masks from V4
# up are the base's.
[frozen]
start = "$build/spare/pdoa.def"
keep = ["pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on the spare base: only spare cells' connections and wires on M2 to M4 change"

# Leakage no higher than the spare base's, since no cell changes
[[goal]]
figure = "leakage_power_mw"
max = 1.0519
