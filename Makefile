# Marlstone-PDOA build

BLOCK := pdoa
THREADS ?= 4
# Synthesis and the layout steps always run on four threads, since their
# results repeat exactly only at one thread count
FLOW_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Configurations
# pdoa is release 1.0's design from rtl/. pdoa-compact is the same design
# on a smaller die: it starts from pdoa's synthesized netlist and has its
# own flow settings, build folder and sign-off configurations. pdoa-lp is
# the low-power version, with release 1.3's function and a clock gate at
# each macro: it synthesizes patched copies of the RTL and has its own
# settings and build folder. make CONFIG=NAME builds one. make signoff and
# make handoff take the two that this tree lays out and signs off,
# pdoa-compact and pdoa-lp; release 1.0's layout, its status ECO, spare
# base and metal-only change are built at their releases' commits.
CONFIGS := pdoa pdoa-compact pdoa-lp
LP_CONFIG := pdoa-lp
SIGNOFF_CONFIGS := pdoa-compact pdoa-lp
SYNTH_CONFIGS := $(BLOCK) $(LP_CONFIG)
CONFIG ?= $(BLOCK)
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is one of $(CONFIGS), not $(CONFIG))
endif
BUILD ?= build/$(CONFIG)
BASE_SETUP := flow/$(BLOCK)/setup.tcl
FLOW_SETUP := $(if $(filter $(BLOCK),$(CONFIG)),$(BASE_SETUP),flow/$(BLOCK)/$(CONFIG).tcl)
SDC_FUNC := constraints/$(BLOCK)_func.sdc
SDC_SHIFT := constraints/$(BLOCK)_shift.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# RTL sources, in the order of the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifdef RTL_PACKAGE
RTL_FILES := $(patsubst rtl/$(BLOCK)_pkg.sv,$(RTL_PACKAGE),$(RTL_FILES))
endif
FROZEN_RTL_FILES := $(RTL_FILES)

# The low-power version's RTL: copies with the status ECO's, the
# metal-only change's and its own patch, its gate wrapper beside the bank
# wrapper
LP_DIR := build/$(BLOCK)/lp
LP_RTL_FILES := $(foreach file,$(FROZEN_RTL_FILES),$(if $(filter rtl/$(BLOCK)_sram.sv,$(file)),\
  $(LP_DIR)/rtl/$(BLOCK)_macro_clock_gate.sv) $(patsubst rtl/%,$(LP_DIR)/rtl/%,$(file)))
ifeq ($(CONFIG),$(LP_CONFIG))
RTL_FILES := $(LP_RTL_FILES)
endif

SYNTH_DIR := $(if $(filter $(CONFIG),$(SYNTH_CONFIGS)),$(BUILD),build/$(BLOCK))/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
EQUIV_DIR := $(BUILD)/equiv
NETLIST := $(SYNTH_DIR)/$(BLOCK).v
PLACED_NETLIST := $(PLACE_DIR)/$(BLOCK).v
PLACED_DEF := $(PLACE_DIR)/$(BLOCK).def
PICTURE := runs/$(CONFIG)_placed.png

# The derivative simulates its own netlists in a folder of its own
ifneq ($(CONFIG),$(BLOCK))
VERIF_DIR ?= $(BUILD)/verif
endif

include tools/tools.mk
include tools/sim.mk
include tb/tb.mk

.PHONY: all synth floorplan place cts route final sources unit-areas congestion-map signoff-config handoff handoff-sdc clock-tree signoff signoff-rtl signoff-lp-chain signoff-status routed-picture early equiv check-constraints check-floorplan vt-mix picture ci ci-derivative ci-status test clean FORCE
all: place

# Synthesis
# Release 1.0's configuration and the low-power version synthesize; the
# derivative reads release 1.0's netlist, which make synth (or the first
# step of make signoff) writes.

ifneq ($(filter $(CONFIG),$(SYNTH_CONFIGS)),)
$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FUNC) $(BASE_SETUP) $(SYNTH_SCRIPT) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(FLOW_THREADS)"

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(BLOCK) from $(words $(RTL_FILES)) files"
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log | sed 's/^/synth: /'; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"

else
$(NETLIST):
	@echo "synth: $(CONFIG) starts from release 1.0's netlist $@, which make synth writes"; exit 1
endif

synth:
	@$(MAKE) --no-print-directory $(NETLIST) CONFIG=$(BLOCK)

# Place and route steps
# Each step reads the database of the step before and saves its own, with
# a DEF beside it. The arguments are the step, its script, the part of the
# script, its input, its folder and its checks (1 checks the placed design,
# 2 its rows and grid as well).
define pnr_step
$(5)/$(1).sha: $(4) FORCE
	@scripts/stamp.sh $$@ $(4) $(FLOW_LIB) $(sort $(BASE_SETUP) $(FLOW_SETUP)) flow/$(BLOCK)/$(2).tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(FLOW_THREADS)"

$(5)/$(1).odb: $(5)/$(1).sha
	@echo "flow: $(1) from $(4)"
	@FLOW_STEP=$(1) FLOW_SCRIPT=flow/$(BLOCK)/$(2).tcl FLOW_PART=$(3) FLOW_INPUT=$(4) \
	  FLOW_DIR=$(5) FLOW_CHECK=$(6) FLOW_SETUP=$(FLOW_SETUP) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	  $(PNR_RUN) > $(5)/$(1).log 2>&1 || { tail -30 $(5)/$(1).log; exit 1; }
	@grep -E "^(flow|scan|floorplan|check|cts|route|final): " $(5)/$(1).log
endef

$(eval $(call pnr_step,2_1_floorplan,floorplan,plan,$(NETLIST),$(FLOORPLAN_DIR),0))
$(eval $(call pnr_step,2_2_scan,scan,swap,$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR),0))
$(eval $(call pnr_step,2_3_pdn,pdn,grid,$(FLOORPLAN_DIR)/2_2_scan.odb,$(FLOORPLAN_DIR),0))
$(eval $(call pnr_step,3_1_global,place,global,$(FLOORPLAN_DIR)/2_3_pdn.odb,$(PLACE_DIR),0))
# The low-power version adds its spare cells to the first placement,
# before the chains are stitched (make include of the version)
STITCH_INPUT := $(PLACE_DIR)/$(if $(filter $(LP_CONFIG),$(CONFIG)),3_1_spare,3_1_global).odb
$(eval $(call pnr_step,3_2_stitch,scan,stitch,$(STITCH_INPUT),$(PLACE_DIR),1))
$(eval $(call pnr_step,3_3_repair,place,repair,$(PLACE_DIR)/3_2_stitch.odb,$(PLACE_DIR),1))
$(eval $(call pnr_step,3_4_detail,place,detail,$(PLACE_DIR)/3_3_repair.odb,$(PLACE_DIR),2))

floorplan: $(FLOORPLAN_DIR)/2_3_pdn.odb

$(PLACED_DEF): $(PLACE_DIR)/3_4_detail.odb
	@cp $(PLACE_DIR)/3_4_detail.def $@
	@echo "flow: placed layout in $@"

place: $(PLACED_DEF)

# Clock tree, routing and the final views

$(eval $(call pnr_step,4_1_tree,cts,tree,$(PLACE_DIR)/3_4_detail.odb,$(CTS_DIR),2))
$(eval $(call pnr_step,4_2_repair,cts,repair,$(CTS_DIR)/4_1_tree.odb,$(CTS_DIR),2))
$(eval $(call pnr_step,5_1_global,route,global,$(CTS_DIR)/4_2_repair.odb,$(ROUTE_DIR),2))
$(eval $(call pnr_step,5_2_detail,route,detail,$(ROUTE_DIR)/5_1_global.odb,$(ROUTE_DIR),2))

cts: $(CTS_DIR)/4_2_repair.odb

ROUTED_DEF := $(ROUTE_DIR)/$(BLOCK).def

$(ROUTED_DEF): $(ROUTE_DIR)/5_2_detail.odb
	@cp $(ROUTE_DIR)/5_2_detail.def $@
	@echo "flow: routed layout in $@"

route: $(ROUTED_DEF)

$(eval $(call pnr_step,6_1_final,final,views,$(ROUTE_DIR)/5_2_detail.odb,$(FINAL_DIR),2))

FINAL_DEF := $(FINAL_DIR)/$(BLOCK).def
FINAL_GDS := $(FINAL_DIR)/$(BLOCK).gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(FINAL_DEF): $(FINAL_DIR)/6_1_final.odb
	@cp $(FINAL_DIR)/6_1_final.def $@
	@echo "final: layout, netlist and parasitics in $(FINAL_DIR)"

# The SRAM has no layout in the kit, so it stays an empty cell
$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	@echo "final: streaming $(FINAL_DEF) to $@"
	@python3 scripts/gds_merge.py --def $(FINAL_DEF) --top $(BLOCK) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@grep -E "^gds: (wrote|FAIL)" $(FINAL_DIR)/gds.log

final: $(ROUTED_DEF) $(FINAL_DEF) $(FINAL_GDS)

# Hand-off views
# Each timing view is written in a session of its own corner, from a copy
# of the functional constraints without driving cells.
VIEW_CORNERS := slow typical fast

# The view writer leaves 0.70 V and 25 C in every view, so each view takes
# the operating conditions of a cell library of its own corner.
corner_library = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))_nldm_220123.lib
VIEW_SDC := $(FINAL_DIR)/$(BLOCK)_views.sdc
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(BLOCK)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(BLOCK)_$(corner).spef)
VT_REPORT := $(FINAL_DIR)/vt_leakage.rpt

$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(FINAL_DIR)
	@grep -v "^set_driving_cell" $< > $@

$(FINAL_DIR)/$(BLOCK)_%.lib: $(FINAL_DEF) $(VIEW_SDC) flow/$(BLOCK)/final.tcl scripts/liberty_conditions.py
	@echo "final: timing view at the $* corner"
	@FLOW_STEP=7_$*_view FLOW_SCRIPT=flow/$(BLOCK)/final.tcl FLOW_PART=model FLOW_CORNER=$* \
	  FLOW_INPUT=$(FINAL_DIR)/6_1_final.odb FLOW_DIR=$(FINAL_DIR) FLOW_CHECK=0 FLOW_SETUP=$(FLOW_SETUP) \
	  FLOW_SDC=$(VIEW_SDC) $(PNR_RUN) > $(FINAL_DIR)/7_$*_view.log 2>&1 || { tail -30 $(FINAL_DIR)/7_$*_view.log; exit 1; }
	@rm -f $(FINAL_DIR)/7_$*_view.odb $(FINAL_DIR)/7_$*_view.def
	@python3 scripts/liberty_conditions.py --view $@ --reference $(call corner_library,$*) || { rm -f $@; exit 1; }

# Views of the ECO's layout, the database at the final Vt mix
ECO_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/eco/$(BLOCK)_$(corner).lib)

$(BUILD)/eco/$(BLOCK)_%.lib: $(BUILD)/eco/$(BLOCK).def $(VIEW_SDC) flow/$(BLOCK)/final.tcl scripts/liberty_conditions.py
	@echo "eco: timing view at the $* corner"
	@FLOW_STEP=7_$*_view FLOW_SCRIPT=flow/$(BLOCK)/final.tcl FLOW_PART=model FLOW_CORNER=$* \
	  FLOW_INPUT=$(BUILD)/eco/6_2_eco.odb FLOW_DIR=$(BUILD)/eco FLOW_CHECK=0 FLOW_SETUP=$(FLOW_SETUP) \
	  FLOW_SDC=$(VIEW_SDC) $(PNR_RUN) > $(BUILD)/eco/7_$*_view.log 2>&1 || { tail -30 $(BUILD)/eco/7_$*_view.log; exit 1; }
	@rm -f $(BUILD)/eco/7_$*_view.odb $(BUILD)/eco/7_$*_view.def
	@python3 scripts/liberty_conditions.py --view $@ --reference $(call corner_library,$*) || { rm -f $@; exit 1; }

# The kit has one set of extraction rules, so every corner gets the same wires
$(FINAL_DIR)/$(BLOCK)_%.spef: $(FINAL_DEF)
	@cp $(FINAL_DIR)/$(BLOCK).spef $@

$(VT_REPORT): $(FINAL_DEF) $(FINAL_DIR)/$(BLOCK)_typical.lib scripts/vt_mix.py
	@python3 scripts/vt_mix.py $(FINAL_DIR)/$(BLOCK).v $(FINAL_DEF) > $@; \
	  status=$$?; echo >> $@; grep -E "^(Group|Total|-)|^Sequential|^Combinational|^Clock|^Macro" $(FINAL_DIR)/power_typical.rpt >> $@; \
	  cat $@; exit $$status

# Scan chain description of a layout
# Traced from the step's netlist and DEF and checked, for the shift
# simulation and for chip-level test.
$(BUILD)/%/$(BLOCK)_scan_chains.txt: $(BUILD)/%/$(BLOCK).def scripts/scan_chains.py $(SDC_SHIFT)
	@python3 scripts/scan_chains.py describe --netlist $(BUILD)/$*/$(BLOCK).v --layout $< \
	  --setup $(FLOW_SETUP) --sdc $(SDC_SHIFT) --out $@

# Supply bumps of the IR analysis
# Written from the routed layout into the configuration's settings, which
# are committed: the bumps stand for the chip's bump plan over the block.
SOURCES_FILE := signoff/$(CONFIG).sources.toml

sources: $(FINAL_DEF) scripts/power_sources.py
	@{ echo "# $(CONFIG) supply bumps over the M9 straps, each centred on a crossing of its own rail's M8 and M9"; \
	  echo "# straps, in a checkerboard of 43.2 um per rail; written by 'make sources CONFIG=$(CONFIG)' (scripts/power_sources.py)"; \
	  echo "# from the routed DEF"; echo "[power]"; python3 scripts/power_sources.py $(FINAL_DEF); } > $(SOURCES_FILE).new
	@mv $(SOURCES_FILE).new $(SOURCES_FILE); echo "sources: wrote $(SOURCES_FILE)"

# Clock insertion and skew of the routed design at each corner
# CLOCK_MAX_SKEW=20 shows the check failing.
CLOCK_MAX_INSERTION ?= 350
CLOCK_MAX_SKEW ?= 80

clock-tree: $(FINAL_DEF)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  FLOW_SETUP=$(FLOW_SETUP) CLOCK_CORNER=$$corner CLOCK_NAME=core_clk CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	    CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(FINAL_DIR)/$(BLOCK).spef \
	    $(CLOCK_RUN) > $(FINAL_DIR)/clock_tree_$$corner.log 2>&1 || failed=1; \
	  grep "^clock-tree:" $(FINAL_DIR)/clock_tree_$$corner.log; \
	done; exit $$failed

# Sign-off from a clean checkout of the two designs that this tree lays
# out, side by side after synthesis of release 1.0's RTL, from whose
# netlist the derivative starts: each with its whole flow, the project's
# own checks of its layouts and the command on its closed layout, then the
# same for its leakage recovery. The low-power version then takes the
# power over the preambles of its recovery. The simulations of the RTL
# (four-state, latency and the saturation run) run beside them. Each side
# signs off one layout at a time, so at most two sign-off runs are in
# memory at once.
signoff:
	@status=0; $(MAKE) --no-print-directory synth || status=1; \
	  $(MAKE) --no-print-directory -k -j 3 --output-sync=recurse signoff-rtl signoff-pdoa-compact signoff-lp-chain \
	    THREADS=$(THREADS) || status=1; \
	  echo "signoff: every configuration finished with status $$status"; exit $$status

signoff-rtl:
	@$(MAKE) --no-print-directory -k xcheck latency test-long THREADS=$(THREADS)

signoff-lp-chain:
	@status=0; $(MAKE) --no-print-directory signoff-$(LP_CONFIG) THREADS=$(THREADS) || status=1; \
	  $(MAKE) --no-print-directory preamble-lp THREADS=$(THREADS) || status=1; exit $$status

$(addprefix signoff-,$(CONFIGS)): signoff-%:
	@$(MAKE) --no-print-directory signoff-config CONFIG=$* THREADS=$(THREADS)

# The sign-offs of the status ECO, the spare base and the metal-only
# change, outside make signoff: each is a step on release 1.0's layout, and
# they are built and signed off at release 1.3's commit (README)
signoff-status:
	@$(MAKE) --no-print-directory status-signoff CONFIG=$(BLOCK) THREADS=$(THREADS)

signoff-spare:
	@$(MAKE) --no-print-directory spare-signoff CONFIG=$(BLOCK) THREADS=$(THREADS)

signoff-metal:
	@$(MAKE) --no-print-directory metal-signoff CONFIG=$(BLOCK) THREADS=$(THREADS)

RTL_CHECKS := $(if $(filter $(BLOCK),$(CONFIG)),xcheck latency test-long,$(if $(filter $(LP_CONFIG),$(CONFIG)),xcheck latency equiv))
LAYOUT_CHECKS := $(if $(filter $(LP_CONFIG),$(CONFIG)),macro-clock)

signoff-config:
	@$(MAKE) --no-print-directory final THREADS=$(THREADS)
	@status=0; \
	  $(MAKE) --no-print-directory -k vt-mix clock-tree $(RTL_CHECKS) $(LAYOUT_CHECKS) THREADS=$(THREADS) || status=1; \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(FINAL_DIR)/$(BLOCK)_scan_chains.txt || status=1; \
	  signoff run signoff/$(CONFIG).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory eco-signoff THREADS=$(THREADS) || status=1; \
	  echo "signoff: $(CONFIG): own checks and sign-off command finished with status $$status"; exit $$status

# Leakage recovery
# The ECO starts from the closed database, which make rebuilds from the
# frozen scripts, and writes its layout, netlist and parasitics apart.
ECO_DIR := $(BUILD)/eco
ECO_DEF := $(ECO_DIR)/$(BLOCK).def
ECO_GDS := $(ECO_DIR)/$(BLOCK).gds
LEAKAGE_REPORT := $(ECO_DIR)/leakage.rpt
SLVT_MAX_PCT := 28
RVT_MIN_PCT := 30

.PHONY: eco eco-signoff check-lvs-netlist scan-sim-handoff handoff-config

$(eval $(call pnr_step,6_2_eco,eco,swap,$(FINAL_DIR)/6_1_final.odb,$(ECO_DIR),2))

$(ECO_DEF): $(ECO_DIR)/6_2_eco.odb
	@cp $(ECO_DIR)/6_2_eco.def $@
	@echo "eco: layout, netlist and parasitics in $(ECO_DIR)"

$(ECO_GDS): $(ECO_DEF) scripts/gds_merge.py
	@echo "eco: streaming $(ECO_DEF) to $@"
	@python3 scripts/gds_merge.py --def $(ECO_DEF) --top $(BLOCK) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@grep -E "^gds: (wrote|FAIL)" $(ECO_DIR)/gds.log

# Standard-cell leakage at TT and the Vt mix, before and after the ECO
# RVT_MIN_PCT=95 shows the check failing.
$(LEAKAGE_REPORT): $(FINAL_DEF) $(ECO_DEF) scripts/leakage.tcl
	@echo "eco: leakage of $(FINAL_DEF) and $(ECO_DEF) at TT"
	@FLOW_SETUP=$(FLOW_SETUP) LEAKAGE_SDC=$(SDC_FUNC) LEAKAGE_DIR=$(ECO_DIR) \
	  LEAKAGE_LAYOUTS="closed $(FINAL_DEF) eco $(ECO_DEF)" LEAKAGE_SLVT_MAX=$(SLVT_MAX_PCT) LEAKAGE_RVT_MIN=$(RVT_MIN_PCT) \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/leakage.tcl > $(ECO_DIR)/leakage.log 2>&1; \
	  status=$$?; grep "^leakage:" $(ECO_DIR)/leakage.log > $@; cat $@; \
	  if [ $$status != 0 ] || ! grep -q "^leakage: PASS" $@; then tail -5 $(ECO_DIR)/leakage.log; rm -f $@; exit 1; fi

eco: $(ECO_GDS) $(LEAKAGE_REPORT)

# Hand-off
# The hand-off is the ECO's layout, at the final Vt mix. The manifest lists
# every file with its size and checksum.
HANDOFF_DIR := $(ECO_DIR)
HANDOFF_LVS := $(HANDOFF_DIR)/$(BLOCK)_lvs.v
HANDOFF_VT := $(HANDOFF_DIR)/$(BLOCK)_vt_leakage.rpt
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt
HANDOFF_SCAN := $(HANDOFF_DIR)/$(BLOCK)_scan_chains.txt
HANDOFF_FILES = $(ECO_GDS) $(HANDOFF_DIR)/$(BLOCK).lef $(ECO_VIEW_LIBS) $(HANDOFF_DIR)/$(BLOCK).v $(HANDOFF_LVS) \
  $(HANDOFF_DIR)/$(BLOCK).spef $(HANDOFF_SDCS) $(HANDOFF_VT) $(HANDOFF_SCAN)

# Hand-off constraints, one file a mode and corner
# The block's own port budgets count from the mean clock arrival, which
# only the sign-off's helper file can place. Each copy holds them as plain
# delays, and is checked port by port against the block's own constraints
# on the same layout. Both run in OpenROAD, the sign-off's timer, because
# the place-and-route tool reads an output delay with a reference pin
# against another clock arrival than sign-off does.
# HANDOFF_CASES=func_slow HANDOFF_DROP='[get_ports res_ready]' checks a
# copy without the first line that holds the text, and shows the check
# failing.
HANDOFF_MODES := func shift
HANDOFF_CASES ?= $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
HANDOFF_LAYOUT ?= $(HANDOFF_DIR)/$(BLOCK).def
HANDOFF_SPEF ?= $(HANDOFF_DIR)/$(BLOCK).spef
HANDOFF_TOLERANCE ?= 0.5
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_TIMER ?= openroad -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_SDCS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(BLOCK)_$(case).sdc)
HANDOFF_SDC_CHECKS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/handoff_sdc_$(case).rpt)
HANDOFF_ENV = FLOW_SETUP=$(FLOW_SETUP) HANDOFF_MODE=$(firstword $(subst _, ,$*)) \
  HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_TABLE=$(HANDOFF_DIR)/$(BLOCK)_$*.ports

$(HANDOFF_DIR)/$(BLOCK)_%.sdc $(HANDOFF_DIR)/$(BLOCK)_%.ports: $(HANDOFF_LAYOUT) $(SDC_FUNC) $(SDC_SHIFT) \
  scripts/handoff_sdc.tcl scripts/port_timing.tcl
	@echo "handoff: $* constraints on $(HANDOFF_LAYOUT)"
	@$(HANDOFF_ENV) HANDOFF_BLOCK_SDC=constraints/$(BLOCK)_$(firstword $(subst _, ,$*)).sdc \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(BLOCK)_$*.sdc $(HANDOFF_TIMER) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/handoff_sdc_$*.write.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/handoff_sdc_$*.write.log; rm -f $(HANDOFF_DIR)/$(BLOCK)_$*.sdc $(HANDOFF_DIR)/$(BLOCK)_$*.ports; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/handoff_sdc_$*.write.log

$(HANDOFF_DIR)/handoff_sdc_%.rpt: $(HANDOFF_DIR)/$(BLOCK)_%.sdc $(HANDOFF_DIR)/$(BLOCK)_%.ports \
  scripts/check_handoff_sdc.tcl scripts/port_timing.tcl $(if $(HANDOFF_DROP),FORCE)
	@rm -f $@; sdc=$<; \
	if [ -n '$(HANDOFF_DROP)' ]; then \
	  sdc=$(HANDOFF_DIR)/$(BLOCK)_$*_dropped.sdc; \
	  awk -v text='$(HANDOFF_DROP)' -v copy=$$sdc '!gone && index($$0, text) { gone = 1; print "check-handoff: $* dropped: " $$0; next } \
	    { print > copy } END { exit !gone }' $< || { echo "check-handoff: $* no line holds '$(HANDOFF_DROP)'"; rm -f $$sdc; exit 1; }; \
	fi; \
	echo "check-handoff: $* $$sdc against the block's own constraints"; \
	$(HANDOFF_ENV) HANDOFF_SDC=$$sdc HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) $(HANDOFF_TIMER) scripts/check_handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/handoff_sdc_$*.log 2>&1; \
	status=$$?; grep "^check-handoff:" $(HANDOFF_DIR)/handoff_sdc_$*.log > $@.new; cat $@.new; \
	if ! grep -q "FAIL\|PASS" $@.new; then tail -5 $(HANDOFF_DIR)/handoff_sdc_$*.log; fi; \
	if [ $$status != 0 ] || ! grep -q "PASS" $@.new; then rm -f $@.new; exit 1; fi; \
	mv $@.new $@

# Keep every copy and its table once checked
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(HANDOFF_DIR)/$(BLOCK)_$(mode)_$(corner).sdc $(HANDOFF_DIR)/$(BLOCK)_$(mode)_$(corner).ports))

handoff-sdc: $(HANDOFF_SDC_CHECKS)

# Write the LVS netlist and compare it with the layout
# LVS_CHECK_NETLIST=build/pdoa/eco/pdoa.v shows the check failing.
LVS_CHECK_NETLIST ?= $(HANDOFF_LVS)
$(HANDOFF_LVS): $(ECO_DEF) scripts/lvs_netlist.tcl
	@echo "handoff: LVS netlist $@"
	@NETLIST_DB=$(ECO_DIR)/6_2_eco.odb NETLIST_OUT=$@ \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/lvs_netlist.tcl > $(ECO_DIR)/lvs_netlist.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/lvs_netlist.log; rm -f $@; exit 1; }

check-lvs-netlist: $(HANDOFF_LVS) scripts/check_lvs_netlist.py
	@python3 scripts/check_lvs_netlist.py --def $(ECO_DEF) --netlist $(LVS_CHECK_NETLIST)

# Shift through the netlist that the scan chain description names, so that
# the description goes out as it was simulated
scan-sim-handoff: $(HANDOFF_SCAN)
	@$(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(HANDOFF_SCAN)

# Name the commit and database that the Vt and leakage figures come from
$(HANDOFF_VT): $(LEAKAGE_REPORT)
	@{ echo "pdoa Vt mix and standard-cell leakage, from $(ECO_DIR)/6_2_eco.odb (ECO) and $(FINAL_DIR)/6_1_final.odb (closed)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes'), written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  echo; sed 's/^leakage: //' $(LEAKAGE_REPORT); } > $@

handoff:
	@for config in $(SIGNOFF_CONFIGS); do $(MAKE) --no-print-directory handoff-config CONFIG=$$config || exit 1; done

handoff-config: $(HANDOFF_FILES) $(HANDOFF_SDC_CHECKS) check-lvs-netlist scan-sim-handoff
	@cd $(HANDOFF_DIR) && for file in $(notdir $(HANDOFF_FILES)); do \
	  [ -f $$file ] || { echo "handoff: FAIL, $(HANDOFF_DIR)/$$file is missing"; exit 1; }; \
	  printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file; done > $(notdir $(HANDOFF_MANIFEST))
	@cat $(HANDOFF_MANIFEST)

# Sign-off of the ECO: the closed design and the ECO from a clean
# checkout, the project's own checks of the ECO's layout, and the command
# on its own configuration
ECO_SIGNOFF := signoff/$(CONFIG)-eco.toml

eco-signoff:
	@$(MAKE) --no-print-directory final eco THREADS=$(THREADS)
	@status=0; \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_SETUP=$(FLOW_SETUP) CLOCK_CORNER=$$corner CLOCK_NAME=core_clk CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	      CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_DEF=$(ECO_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(ECO_DIR)/$(BLOCK).spef \
	      $(CLOCK_RUN) > $(ECO_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	    grep "^clock-tree:" $(ECO_DIR)/clock_tree_$$corner.log; \
	  done; \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_DEF) || status=1; \
	  $(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(ECO_DIR)/$(BLOCK)_scan_chains.txt || status=1; \
	  signoff run $(ECO_SIGNOFF) -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  echo "eco-signoff: own checks and sign-off command finished with status $$status"; exit $$status

# Status ECO
# A late functional change on release 1.0's hand-off: two clipping flags
# in STATUS. Its RTL and testbench are patched copies of the frozen ones,
# which stay as they are, and its layout is a step on the leakage ECO's
# routed database. Only release 1.0's configuration has it.
STATUS_DIR := build/$(BLOCK)/status
STATUS_DESIGN := eco/pdoa-status.json
STATUS_RTL_PATCH := eco/status_rtl.patch
STATUS_TB_PATCH := eco/status_tb.patch
STATUS_RTL_FILES := $(patsubst rtl/%,$(STATUS_DIR)/rtl/%,$(FROZEN_RTL_FILES))
STATUS_TB := $(STATUS_DIR)/tb/pdoa_tb.sv
STATUS_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATUS_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
STATUS_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(STATUS_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
STATUS_SYNTH_DIR := $(STATUS_DIR)/synth
STATUS_NETLIST := $(STATUS_SYNTH_DIR)/$(BLOCK).v
STATUS_BENCH_DIR := $(STATUS_DIR)/bench

.PHONY: status-sources status-bench status-synth

# Patch copies of the RTL and of the testbench
$(STATUS_DIR)/sources.sha: FORCE
	@scripts/stamp.sh $@ $(FROZEN_RTL_FILES) tb/pdoa_tb.sv $(STATUS_RTL_PATCH) $(STATUS_TB_PATCH)

$(STATUS_DIR)/patched: $(STATUS_DIR)/sources.sha
	@rm -rf $(STATUS_DIR)/rtl $(STATUS_DIR)/tb
	@mkdir -p $(STATUS_DIR)/rtl $(STATUS_DIR)/tb
	@cp $(FROZEN_RTL_FILES) $(STATUS_DIR)/rtl/
	@cp tb/pdoa_tb.sv $(STATUS_DIR)/tb/
	@patch -s -p1 -d $(STATUS_DIR) --no-backup-if-mismatch < $(STATUS_RTL_PATCH)
	@if [ -s $(STATUS_TB_PATCH) ]; then patch -s -p1 -d $(STATUS_DIR) --no-backup-if-mismatch < $(STATUS_TB_PATCH); fi
	@touch $@
	@echo "status: patched copies of the RTL and testbench in $(STATUS_DIR)"

$(STATUS_RTL_FILES) $(STATUS_TB): $(STATUS_DIR)/patched

status-sources: $(STATUS_DIR)/patched

# Build the patched testbench and run its sign-off runs one by one
$(STATUS_BENCH_DIR)/pdoa_tb: $(STATUS_DIR)/patched $(STATUS_BENCH_FILES) $(wildcard eco/tb/*) $(VERIF_MODELS) $(STATUS_DESIGN)
	@mkdir -p $(STATUS_BENCH_DIR)
	@printf '%s\n' $(STATUS_RTL_FILES) $(VERIF_MODELS) $(STATUS_BENCH_FILES) > $(STATUS_BENCH_DIR)/files.f
	@echo "status-bench: building pdoa_tb from the patched copies"
	@$(call SIM_BENCH_BUILD,pdoa_tb,$(STATUS_BENCH_DIR)/files.f,$(STATUS_BENCH_DIR)) > $(STATUS_BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(STATUS_BENCH_DIR)/build.log; exit 1; }

status-bench: $(STATUS_BENCH_DIR)/pdoa_tb
	@for run in $(STATUS_BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ' ' '_'); \
	  start=$$(date +%s%N); \
	  $(call SIM_BENCH_RUN,$(STATUS_BENCH_DIR),pdoa_tb,$$args +period_ns=1) > $(STATUS_BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	  if [ "$$(grep -v '^- ' $(STATUS_BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf 'status-bench: %-20s %6s s  %s\n' $$name $$seconds $$verdict; \
	  [ $$verdict = PASS ] || { tail -5 $(STATUS_BENCH_DIR)/$$name.log; exit 1; }; \
	done
	@echo "status-bench: PASS"

# Synthesize the patched RTL with release 1.0's script and settings
$(STATUS_SYNTH_DIR)/inputs.sha: $(STATUS_DIR)/patched FORCE
	@scripts/stamp.sh $@ $(STATUS_RTL_FILES) $(SDC_FUNC) $(BASE_SETUP) $(SYNTH_SCRIPT) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(FLOW_THREADS)"

$(STATUS_NETLIST): RTL_FILES := $(STATUS_RTL_FILES)
$(STATUS_NETLIST): SYNTH_DIR := $(STATUS_SYNTH_DIR)
$(STATUS_NETLIST): $(STATUS_SYNTH_DIR)/inputs.sha
	@echo "synth: patched RTL of the status ECO"
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log | sed 's/^/synth: /'; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"

status-synth: $(STATUS_NETLIST)

# Patch of the layout
# The cones of the registers whose function changed are found by
# simulating both synthesized netlists, and copied into the leakage ECO's
# routed database.
STATUS_DEF := $(STATUS_DIR)/$(BLOCK).def
STATUS_GDS := $(STATUS_DIR)/$(BLOCK).gds
STATUS_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,R L SL,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
STATUS_ANSWERS := u_control.host_rdata u_handshake.response_held u_ahb.answer
# Least setup slack, in ps, of a layout net that the patch may load;
# STATUS_REUSE_SLACK=-1000 loads any net and shows the step's floor check failing
STATUS_REUSE_SLACK ?= 50

.PHONY: status-eco status-signoff status-picture

$(STATUS_DIR)/6_3_status.sha: $(ECO_DIR)/6_2_eco.odb $(ECO_DEF) $(STATUS_NETLIST) $(NETLIST) $(ECO_DIR)/$(BLOCK)_scan_chains.txt FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/6_2_eco.odb $(ECO_DIR)/$(BLOCK).v $(STATUS_NETLIST) $(NETLIST) scripts/eco_cones.py \
	  $(ECO_DIR)/$(BLOCK)_scan_chains.txt "reuse slack $(STATUS_REUSE_SLACK)" $(FLOW_LIB) \
	  $(BASE_SETUP) flow/$(BLOCK)/status.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(FLOW_THREADS)"

$(STATUS_DIR)/6_3_status.odb: $(STATUS_DIR)/6_3_status.sha
	@echo "flow: 6_3_status from $(ECO_DIR)/6_2_eco.odb"
	@FLOW_STEP=6_3_status FLOW_SCRIPT=flow/$(BLOCK)/status.tcl FLOW_PART=patch FLOW_INPUT=$(ECO_DIR)/6_2_eco.odb \
	  FLOW_DIR=$(STATUS_DIR) FLOW_CHECK=2 FLOW_SETUP=$(BASE_SETUP) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	  STATUS_RELEASED=$(NETLIST) STATUS_NETLIST=$(STATUS_NETLIST) STATUS_LAYOUT=$(ECO_DIR)/$(BLOCK).v \
	  STATUS_LIBERTY="$(STATUS_LIBERTY)" STATUS_ANSWERS="$(STATUS_ANSWERS)" STATUS_CHAINS=$(ECO_DIR)/$(BLOCK)_scan_chains.txt \
	  STATUS_REUSE_SLACK=$(STATUS_REUSE_SLACK) \
	  $(PNR_RUN) > $(STATUS_DIR)/6_3_status.log 2>&1 || { tail -30 $(STATUS_DIR)/6_3_status.log; exit 1; }
	@grep -E "^(flow|route|check): " $(STATUS_DIR)/6_3_status.log

$(STATUS_DEF): $(STATUS_DIR)/6_3_status.odb
	@cp $(STATUS_DIR)/6_3_status.def $@
	@echo "status: layout, netlist and parasitics in $(STATUS_DIR)"

$(STATUS_GDS): $(STATUS_DEF) scripts/gds_merge.py
	@echo "status: streaming $(STATUS_DEF) to $@"
	@python3 scripts/gds_merge.py --def $(STATUS_DEF) --top $(BLOCK) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(STATUS_DIR)/gds.log 2>&1 \
	  || { tail -20 $(STATUS_DIR)/gds.log; exit 1; }
	@grep -E "^gds: (wrote|FAIL)" $(STATUS_DIR)/gds.log

# Standard-cell leakage at TT before and after the patch
STATUS_LEAKAGE := $(STATUS_DIR)/leakage.rpt

$(STATUS_LEAKAGE): $(ECO_DEF) $(STATUS_DEF) scripts/leakage.tcl
	@echo "status: leakage of $(ECO_DEF) and $(STATUS_DEF) at TT"
	@FLOW_SETUP=$(FLOW_SETUP) LEAKAGE_SDC=$(SDC_FUNC) LEAKAGE_DIR=$(STATUS_DIR) \
	  LEAKAGE_LAYOUTS="released $(ECO_DEF) status $(STATUS_DEF)" LEAKAGE_SLVT_MAX=$(SLVT_MAX_PCT) LEAKAGE_RVT_MIN=$(RVT_MIN_PCT) \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/leakage.tcl > $(STATUS_DIR)/leakage.log 2>&1; \
	  status=$$?; grep "^leakage:" $(STATUS_DIR)/leakage.log > $@; cat $@; \
	  if [ $$status != 0 ] || ! grep -q "^leakage: PASS" $@; then tail -5 $(STATUS_DIR)/leakage.log; rm -f $@; exit 1; fi

status-eco: $(STATUS_GDS) $(STATUS_LEAKAGE)

# Picture of the released layout with the added and removed cells marked
STATUS_PICTURE := runs/pdoa-status_eco.png

status-picture: $(STATUS_PICTURE)

$(STATUS_PICTURE): $(STATUS_DEF) scripts/eco_picture.py
	@python3 scripts/eco_picture.py --def $(STATUS_DEF) --start $(ECO_DEF) --lef $(wordlist 2,5,$(LAYOUT_LEFS)) --out $@

# Hand-off of the status ECO, beside release 1.0's
# The plain constraints are written and checked by the rules of release
# 1.0's hand-off, pointed at the ECO's folder.
STATUS_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(STATUS_DIR)/$(BLOCK)_$(corner).lib)
STATUS_LVS := $(STATUS_DIR)/$(BLOCK)_lvs.v
STATUS_VT := $(STATUS_DIR)/$(BLOCK)_vt_leakage.rpt
STATUS_SCAN := $(STATUS_DIR)/$(BLOCK)_scan_chains.txt
STATUS_SDCS := $(foreach case,$(HANDOFF_CASES),$(STATUS_DIR)/$(BLOCK)_$(case).sdc)
STATUS_HANDOFF_FILES = $(STATUS_GDS) $(STATUS_DIR)/$(BLOCK).lef $(STATUS_VIEW_LIBS) $(STATUS_DIR)/$(BLOCK).v $(STATUS_LVS) \
  $(STATUS_DIR)/$(BLOCK).spef $(STATUS_VT) $(STATUS_SCAN)

.PHONY: handoff-status

$(STATUS_DIR)/$(BLOCK)_%.lib: $(STATUS_DEF) $(VIEW_SDC) flow/$(BLOCK)/final.tcl scripts/liberty_conditions.py
	@echo "status: timing view at the $* corner"
	@FLOW_STEP=7_$*_view FLOW_SCRIPT=flow/$(BLOCK)/final.tcl FLOW_PART=model FLOW_CORNER=$* \
	  FLOW_INPUT=$(STATUS_DIR)/6_3_status.odb FLOW_DIR=$(STATUS_DIR) FLOW_CHECK=0 FLOW_SETUP=$(FLOW_SETUP) \
	  FLOW_SDC=$(VIEW_SDC) $(PNR_RUN) > $(STATUS_DIR)/7_$*_view.log 2>&1 || { tail -30 $(STATUS_DIR)/7_$*_view.log; exit 1; }
	@rm -f $(STATUS_DIR)/7_$*_view.odb $(STATUS_DIR)/7_$*_view.def
	@python3 scripts/liberty_conditions.py --view $@ --reference $(call corner_library,$*) || { rm -f $@; exit 1; }

$(STATUS_LVS): $(STATUS_DEF) scripts/lvs_netlist.tcl
	@echo "status: LVS netlist $@"
	@NETLIST_DB=$(STATUS_DIR)/6_3_status.odb NETLIST_OUT=$@ \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/lvs_netlist.tcl > $(STATUS_DIR)/lvs_netlist.log 2>&1 \
	  || { tail -20 $(STATUS_DIR)/lvs_netlist.log; rm -f $@; exit 1; }

$(STATUS_VT): $(STATUS_LEAKAGE)
	@{ echo "pdoa status ECO Vt mix and standard-cell leakage, from $(STATUS_DIR)/6_3_status.odb (status ECO) and $(ECO_DIR)/6_2_eco.odb (release 1.0)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes'), written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  echo; sed 's/^leakage: //' $(STATUS_LEAKAGE); } > $@

handoff-status: $(STATUS_HANDOFF_FILES)
	@$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(STATUS_DIR)
	@python3 scripts/check_lvs_netlist.py --def $(STATUS_DEF) --netlist $(STATUS_LVS)
	@$(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(STATUS_SCAN) $(STATUS_VERIF)
	@cd $(STATUS_DIR) && for file in $(notdir $(STATUS_HANDOFF_FILES) $(STATUS_SDCS)); do \
	  printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file; done > manifest.txt
	@cat $(STATUS_DIR)/manifest.txt

# Sign-off of the status ECO: its layout on the leakage ECO's, the
# project's own checks of the patched RTL and of the layout, and the
# command on its own configuration, early on the layout first. The checks
# simulate in a folder of their own, so that they can run beside release
# 1.0's.
STATUS_VERIF := VERIF_RTL="$(STATUS_RTL_FILES)" VERIF_DIR=$(STATUS_DIR)/verif

status-signoff:
	@$(MAKE) --no-print-directory status-eco THREADS=$(THREADS)
	@status=0; \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_SETUP=$(FLOW_SETUP) CLOCK_CORNER=$$corner CLOCK_NAME=core_clk CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	      CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_DEF=$(STATUS_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(STATUS_DIR)/$(BLOCK).spef \
	      $(CLOCK_RUN) > $(STATUS_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	    grep "^clock-tree:" $(STATUS_DIR)/clock_tree_$$corner.log; \
	  done; \
	  python3 scripts/vt_mix.py $(STATUS_NETLIST) $(STATUS_DEF) || status=1; \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(STATUS_DEF) || status=1; \
	  $(MAKE) --no-print-directory xcheck latency $(STATUS_VERIF) || status=1; \
	  $(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(STATUS_DIR)/$(BLOCK)_scan_chains.txt $(STATUS_VERIF) || status=1; \
	  signoff run signoff/pdoa-status-eco.toml --early $(STATUS_DEF) --out build/signoff/pdoa-status-eco-early || status=1; \
	  signoff run signoff/pdoa-status-eco.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  echo "status-signoff: own checks and sign-off command finished with status $$status"; exit $$status

# Checks of the placed design

early: $(PLACED_DEF)
	@echo "early: signoff --early on $(PLACED_DEF)"
	@signoff run signoff/$(CONFIG).toml --early $(PLACED_DEF)

equiv: $(PLACED_DEF)
	@echo "equiv: placed netlist against the RTL"
	@$(EQUIV_RUN)

check-constraints: $(PLACED_DEF)
	@echo "check-constraints: constraints that match nothing in the step logs"
	@if grep -E "$(PNR_UNMATCHED)" $(FLOORPLAN_DIR)/*.log $(PLACE_DIR)/3_*.log; then \
	  echo "check-constraints: FAIL"; exit 1; fi
	@echo "check-constraints: PASS"

# CHECK_DEF=tests/cases/check_floorplan_bad.def shows the check failing
CHECK_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_DEF)
	@python3 scripts/check_floorplan.py --def $(CHECK_DEF) --setup $(FLOW_SETUP) --plan $(CONFIG)

# VT_FLAGS='--limit 5' or '--rvt 85' shows the check failing
vt-mix: $(PLACED_DEF)
	@python3 scripts/vt_mix.py $(VT_FLAGS) $(NETLIST) $(wildcard $(FLOORPLAN_DIR)/*.def) $(wildcard $(PLACE_DIR)/3_*.def) \
	  $(wildcard $(CTS_DIR)/4_*.def $(ROUTE_DIR)/5_*.def $(FINAL_DIR)/6_*.def)

# Cell area of each unit in the synthesized netlist, and of each unit in
# each floorplan region of the placed layout
UNIT_AREAS := $(PLACE_DIR)/unit_areas.rpt

unit-areas: $(UNIT_AREAS)

$(UNIT_AREAS): $(PLACED_DEF) scripts/unit_areas.py
	@{ python3 scripts/unit_areas.py --netlist $(NETLIST) --lef $(LAYOUT_LEFS); \
	  python3 scripts/unit_areas.py --netlist $(PLACED_NETLIST) --lef $(LAYOUT_LEFS) --def $(PLACED_DEF); } > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; cat $@

# Congestion map of the last global route, from its guides
CONGESTION_PICTURE := runs/$(CONFIG)_congestion.png
GUIDES := $(ROUTE_DIR)/5_1_global.guide

congestion-map: $(CONGESTION_PICTURE)

$(GUIDES): $(ROUTE_DIR)/5_1_global.odb scripts/write_guides.tcl
	@GUIDE_DB=$< GUIDE_FILE=$@ $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit scripts/write_guides.tcl \
	  > $(ROUTE_DIR)/guides.log 2>&1 || { tail -5 $(ROUTE_DIR)/guides.log; rm -f $@; exit 1; }

$(CONGESTION_PICTURE): $(GUIDES) scripts/congestion_map.py
	@python3 scripts/congestion_map.py --guides $(GUIDES) --def $(ROUTE_DIR)/5_1_global.def --out $@ \
	  | tee $(ROUTE_DIR)/congestion_map.log

ROUTED_PICTURE := runs/$(CONFIG)_routed.png

picture: $(PICTURE)

routed-picture: $(ROUTED_PICTURE)

$(PICTURE): $(PLACED_DEF) scripts/picture.tcl
	@echo "picture: $(PLACED_DEF) to $@"
	@mkdir -p runs
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ FLOW_SETUP=$(FLOW_SETUP) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@convert $@ -resize 480x -colors 64 $@
	@echo "picture: done"

$(ROUTED_PICTURE): $(FINAL_DEF) scripts/picture.tcl
	@echo "picture: $(FINAL_DEF) to $@"
	@PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ FLOW_SETUP=$(FLOW_SETUP) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	@convert $@ -resize 480x -colors 64 $@
	@echo "picture: done"

# The checks of every landing, after the placed flow
ci: check-constraints check-floorplan vt-mix scan-sim early equiv

# The derivative's checks of every landing, on its placed layout
ci-derivative: check-constraints check-floorplan vt-mix unit-areas early

# The status ECO's checks of every landing: the patched bench in the
# sign-off command. Its early run needs release 1.0 routed and the patch,
# which took CI to 26 minutes, so make signoff runs it instead.
ci-status: $(STATUS_DIR)/patched
	@echo "ci-status: sign-off checks of the patched sources (lock,design,bench)"
	@signoff run signoff/pdoa-status-eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/pdoa-status-eco-sources

clean:
	rm -rf $(BUILD)

FORCE:

# Checks of every landing: the sources, then the placed flow
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
test:
	@echo "test: sign-off checks of the sources ($(SOURCE_CHECKS))"
	@signoff run signoff/$(BLOCK).toml --only $(SOURCE_CHECKS) -j $(THREADS) --out build/signoff/$(BLOCK)-sources
	@$(MAKE) --no-print-directory xcheck latency
	@$(MAKE) --no-print-directory ci
	@$(MAKE) --no-print-directory ci-derivative CONFIG=pdoa-compact
	@$(MAKE) --no-print-directory ci-status
	@$(MAKE) --no-print-directory ci-metal
	@$(MAKE) --no-print-directory ci-lp

# Spare base and metal-only change of release 1.3
include eco/spare.mk

# Low-power version of release 2.0
include lp/lp.mk
