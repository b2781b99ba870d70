include = ["signoff/pdoa.limits.toml", "signoff/pdoa.common.toml", "signoff/pdoa.sources.toml"]
design = "eco/pdoa-status.json"
patience = 3

# build folder of the make run, as make's BUILD
[vars]
build = "build/pdoa"

[files]
synth = "$build/status/synth/pdoa.v"
def = "$build/status/pdoa.def"
gds = "$build/status/pdoa.gds"

# The ECO adds the clipping logic in free sites of the released layout.
# _37099_ and _37100_ drove the data inputs of host_rdata[29] and [30]; the
# new logic replaced them and they were removed. The six flops are the two
# pin compares, the two clip flags and the two STATUS bits, each a new sink
# of an ungated leaf of the core clock tree.
[frozen]
start = "$build/eco/pdoa.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_37099_",
  "_37100_",
  "port_a_clipped$_DFF_P_",
  "port_b_clipped$_DFF_P_",
  "clipped_a$_SDFFE_PP0P_",
  "clipped_b$_SDFFE_PP0P_",
  "u_control.status_clipped_a$_SDFFE_PP0P_",
  "u_control.status_clipped_b$_SDFFE_PP0P_",
]
reason = "the status ECO places new cells in free sites and moves no released cell, pin or clock buffer; the two gates that drove the old STATUS bits 29 and 30 are removed, and the six new flops are clock sinks added to existing leaves"

# Leakage no higher than release 1.0's leakage ECO (1.0518 mW in its
# sign-off) with the 0.005 uW of the cells that the patch adds at TT
# (make status-eco, leakage report), rounded up to the figure's last digit
[[goal]]
figure = "leakage_power_mw"
max = 1.0519
