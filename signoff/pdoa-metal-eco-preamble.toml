# Power and static drop of release 1.3's metal-only change over the four
# preambles alone: make preamble-power runs it with --only power,ir. The
# window runs from the first sample to the last result of the workload
# (the simulator's workload run, core clock edges at N - 0.5 ns: first
# rx_valid at 530.5 ns, last result accepted at 34,346.5 ns), before the
# CIR readout that dominates the workload's average. It has no goal: the
# power goal is the whole workload's.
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

[power]
from_ns = 530.0
to_ns = 34347.0
