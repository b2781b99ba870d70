# Marlstone-PDOA low-power version limits, from its requirements
kind = "block"
kit = "asap7"

# planned size is about 35,000 placed cells at four search lanes, the
# largest lane count allowed; this ceiling is twice that
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.0

# clocks: scan shift first, since the first matching entry binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# west edge: samples from the abutting RF front end
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.4]

# east edge: result port to the timestamp unit
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# north edge: AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# every port in scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one sample per chain every cycle, from the workload run's FIGURE samples_per_cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# result within 1024/L + 80 cycles of the preamble's end, from FIGURE latency_cycles and FIGURE lanes
[[goal]]
figure = "result_latency_margin"
value = "bench_max_latency_cycles - 1024.0 / bench_lanes - 80"
max = 0

# outline fixed at RTL freeze: core 162.97 x 130.41 um (about 1.25:1) for
# 52% routed utilization, die 167.29 x 134.73 um
[[goal]]
figure = "die_area_um2"
max = 22540

# low-power version: each macro clocked only in the cycles of its own
# accesses; release 1.3's 34.26 mW on the same workload, of which 21.55 mW
# is the macros' clock pins, enabled in 9.0% of the workload's cycles
[[goal]]
figure = "power_mw"
max = 15.5
