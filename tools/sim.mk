# Simulator commands for the project's own runs

SIM_TOOL ?= poppy

# Four-state event-driven runs: TOP, file list, plusargs
SIM_EVENT = $(SIM_TOOL) sim --threads 1 --seed 1 --top $(1) -f $(2) $(3)

# Netlists run with the kit's cell models and no timing
SIM_NETLIST = $(SIM_TOOL) sim --threads 1 --seed 1 -nospecify --top $(1) -f $(2) $(3)

# Compiled build of the top-level testbench with Verilator's options: TOP, file list, folder
SIM_BENCH_BUILD = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -j $(THREADS) \
  --top $(1) -f $(2) --Mdir $(3) -o $(1)
SIM_BENCH_RUN = $(1)/$(2) $(3)
