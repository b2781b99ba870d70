# Verification targets

VERIF_DIR ?= build/verif
VERIF_RTL ?= $(RTL_FILES)
VERIF_MODELS := tb/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv

SCAN_DESCRIPTION ?= $(BUILD)/place/$(BLOCK)_scan_chains.txt
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

BENCH_DIR := $(VERIF_DIR)/bench
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: xcheck latency scan-sim test-long bench

# Run a simulation, show its progress and require its PASS line: check name, log, command
define verif_run
	@echo "$(1): log in $(2)"
	@{ $(3); echo $$? > $(2).status; } 2>&1 | tee $(2) | grep --line-buffered -E "^$(1):" || true
	@if [ "$$(cat $(2).status)" != 0 ] || ! grep -q "^$(1): PASS" $(2); then \
	  echo "$(1): FAIL, see $(2)"; exit 1; fi
endef

# Four-state run of the RTL from an unknown state, released in both orders
xcheck:
	@mkdir -p $(VERIF_DIR)/xcheck
	@printf '%s\n' $(VERIF_RTL) $(VERIF_MODELS) tb/pdoa_xcheck_tb.sv > $(VERIF_DIR)/xcheck/files.f
	$(call verif_run,xcheck,$(VERIF_DIR)/xcheck/core_first.log,$(call SIM_EVENT,pdoa_xcheck_tb,$(VERIF_DIR)/xcheck/files.f,+release=core))
	$(call verif_run,xcheck,$(VERIF_DIR)/xcheck/fab_first.log,$(call SIM_EVENT,pdoa_xcheck_tb,$(VERIF_DIR)/xcheck/files.f,+release=fab))

# Port register to bank write, probed in both chains
latency:
	@mkdir -p $(VERIF_DIR)/latency
	@printf '%s\n' $(VERIF_RTL) $(VERIF_MODELS) tb/pdoa_latency_tb.sv > $(VERIF_DIR)/latency/files.f
	$(call verif_run,latency,$(VERIF_DIR)/latency/latency.log,$(call SIM_EVENT,pdoa_latency_tb,$(VERIF_DIR)/latency/files.f,))

# Shift through all twelve chains of the netlist that a chain description names
scan-sim: $(SCAN_DESCRIPTION)
	@mkdir -p $(VERIF_DIR)/scan
	@python3 scripts/scan_chains.py prepare --description $(SCAN_DESCRIPTION) --setup $(FLOW_SETUP) \
	  --cells $(CELL_MODELS) --models tb/fakeram_256x64.sv --bench tb/pdoa_scan_tb.sv --out $(VERIF_DIR)/scan \
	  || { echo "scan-sim: FAIL, $(SCAN_DESCRIPTION) does not hold"; exit 1; }
	$(call verif_run,scan-sim,$(VERIF_DIR)/scan/scan.log,$(call SIM_NETLIST,pdoa_scan_tb,$(VERIF_DIR)/scan/files.f,-f $(VERIF_DIR)/scan/chains.f))

# Build the top-level testbench once
$(BENCH_DIR)/pdoa_tb: $(RTL_FILES) tb/pdoa_tb.sv tb/pdoa_tb.f $(VERIF_MODELS)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building pdoa_tb"
	@$(call SIM_BENCH_BUILD,pdoa_tb,tb/pdoa_tb.f,$(BENCH_DIR)) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Run the sign-off runs one by one, with their times
bench: $(BENCH_DIR)/pdoa_tb
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+'); \
	  start=$$(date +%s%N); \
	  $(call SIM_BENCH_RUN,$(BENCH_DIR),pdoa_tb,$$args +period_ns=1) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf 'bench: %-16s %6s s  %s\n' $$name $$seconds $$verdict; \
	  [ $$verdict = PASS ] || { tail -5 $(BENCH_DIR)/$$name.log; exit 1; }; \
	done
	@echo "bench: PASS"

# Saturation run, outside the sign-off runs because of its length
test-long: $(BENCH_DIR)/pdoa_tb
	@echo "test-long: saturation run, about 36 million core cycles, log in $(BENCH_DIR)/saturation.log"
	@stdbuf -oL $(call SIM_BENCH_RUN,$(BENCH_DIR),pdoa_tb,+test=saturation +period_ns=1) 2>&1 | tee $(BENCH_DIR)/saturation.log
	@if [ "$$(grep -v '^- ' $(BENCH_DIR)/saturation.log | tail -1)" = "BENCH PASS" ]; then echo "test-long: PASS"; \
	  else echo "test-long: FAIL"; exit 1; fi
