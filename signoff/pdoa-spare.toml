include = ["signoff/pdoa.limits.toml", "signoff/pdoa.common.toml", "signoff/pdoa.sources.toml"]
design = "eco/pdoa-status.json"
patience = 3

# build folder of the make run, as make's BUILD
[vars]
build = "build/pdoa"

[files]
synth = "$build/status/synth/pdoa.v"
def = "$build/spare/pdoa.def"
gds = "$build/spare/pdoa.gds"

# The spare base adds clusters of spare cells in free sites of the status
# ECO's layout and moves no released cell, pin or clock buffer. Each
# cluster's scan flop is a new sink of an ungated clock leaf.
[frozen]
start = "$build/status/pdoa.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop"]
reason = "the spare flops are clock sinks added to existing ungated leaves, so that a later metal-only fix that uses one changes neither the clock tree nor the scan chains"

# Leakage no higher than the status ECO's (1.0518 mW in its sign-off) with
# the spare cells' leakage at TT (make spare-base, leakage report), rounded
# up to the figure's last digit
[[goal]]
figure = "leakage_power_mw"
max = 1.0519
