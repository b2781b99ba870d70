# Power and static drop of the low-power version's leakage recovery over
# the four preambles alone, in the window of release 1.3's
# pdoa-metal-eco-preamble: make preamble-power runs it with --only
# power,ir. It includes release 1.0's limits, which are the low-power
# version's without the power goal, since that goal is the whole
# workload's.
include = ["signoff/pdoa.limits.toml", "signoff/pdoa.common.toml", "signoff/pdoa.sources.toml"]
design = "lp/pdoa-lp.json"
patience = 3

# build folder of the make run, as make's BUILD
[vars]
build = "build/pdoa-lp"

[files]
synth = "$build/synth/pdoa.v"
def = "$build/eco/pdoa.def"
gds = "$build/eco/pdoa.gds"

[power]
from_ns = 530.0
to_ns = 34347.0
