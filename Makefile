# Marlstone-PDOA build

BLOCK := pdoa
BUILD ?= build/$(BLOCK)
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_SETUP := flow/$(BLOCK)/setup.tcl
SDC_FUNC := constraints/$(BLOCK)_func.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# RTL sources, in the order of the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifdef RTL_PACKAGE
RTL_FILES := $(patsubst rtl/$(BLOCK)_pkg.sv,$(RTL_PACKAGE),$(RTL_FILES))
endif

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQUIV_DIR := $(BUILD)/equiv
NETLIST := $(SYNTH_DIR)/$(BLOCK).v
PLACED_NETLIST := $(PLACE_DIR)/$(BLOCK).v
PLACED_DEF := $(PLACE_DIR)/$(BLOCK).def
PICTURE := runs/$(BLOCK)_placed.png

include tools/tools.mk

.PHONY: all synth floorplan place early equiv check-constraints check-floorplan vt-mix picture ci test clean FORCE
all: place

# Synthesis

$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FUNC) $(FLOW_SETUP) $(SYNTH_SCRIPT) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(THREADS)"

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(BLOCK) from $(words $(RTL_FILES)) files"
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log | sed 's/^/synth: /'; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"

synth: $(NETLIST)

# Place and route steps
# Each step reads the database of the step before and saves its own, with
# a DEF beside it. The arguments are the step, its script, the part of the
# script, its input, its folder and its checks (1 checks the placed design,
# 2 its rows and grid as well).
define pnr_step
$(5)/$(1).sha: $(4) FORCE
	@scripts/stamp.sh $$@ $(4) $(FLOW_LIB) $(FLOW_SETUP) flow/$(BLOCK)/$(2).tcl $(SDC_FUNC) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(THREADS)"

$(5)/$(1).odb: $(5)/$(1).sha
	@echo "flow: $(1) from $(4)"
	@FLOW_STEP=$(1) FLOW_SCRIPT=flow/$(BLOCK)/$(2).tcl FLOW_PART=$(3) FLOW_INPUT=$(4) \
	  FLOW_DIR=$(5) FLOW_CHECK=$(6) FLOW_SETUP=$(FLOW_SETUP) FLOW_SDC=$(SDC_FUNC) \
	  $(PNR_RUN) > $(5)/$(1).log 2>&1 || { tail -30 $(5)/$(1).log; exit 1; }
	@grep -E "^(flow|scan|floorplan|check): " $(5)/$(1).log
endef

$(eval $(call pnr_step,2_1_floorplan,floorplan,plan,$(NETLIST),$(FLOORPLAN_DIR),0))
$(eval $(call pnr_step,2_2_scan,scan,swap,$(FLOORPLAN_DIR)/2_1_floorplan.odb,$(FLOORPLAN_DIR),0))
$(eval $(call pnr_step,2_3_pdn,pdn,grid,$(FLOORPLAN_DIR)/2_2_scan.odb,$(FLOORPLAN_DIR),0))
$(eval $(call pnr_step,3_1_global,place,global,$(FLOORPLAN_DIR)/2_3_pdn.odb,$(PLACE_DIR),0))
$(eval $(call pnr_step,3_2_stitch,scan,stitch,$(PLACE_DIR)/3_1_global.odb,$(PLACE_DIR),1))
$(eval $(call pnr_step,3_3_repair,place,repair,$(PLACE_DIR)/3_2_stitch.odb,$(PLACE_DIR),1))
$(eval $(call pnr_step,3_4_detail,place,detail,$(PLACE_DIR)/3_3_repair.odb,$(PLACE_DIR),2))

floorplan: $(FLOORPLAN_DIR)/2_3_pdn.odb

$(PLACED_DEF): $(PLACE_DIR)/3_4_detail.odb
	@cp $(PLACE_DIR)/3_4_detail.def $@
	@echo "flow: placed layout in $@"

place: $(PLACED_DEF)

# Checks of the placed design

early: $(PLACED_DEF)
	@echo "early: signoff --early on $(PLACED_DEF)"
	@signoff run signoff/$(BLOCK).toml --early $(PLACED_DEF)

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
	@python3 scripts/check_floorplan.py --def $(CHECK_DEF) --setup $(FLOW_SETUP)

vt-mix: $(PLACED_DEF)
	@python3 scripts/vt_mix.py $(NETLIST) $(wildcard $(FLOORPLAN_DIR)/*.def) $(wildcard $(PLACE_DIR)/3_*.def)

picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) scripts/picture.tcl
	@echo "picture: $(PLACED_DEF) to $@"
	@mkdir -p runs
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ FLOW_SETUP=$(FLOW_SETUP) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@echo "picture: done"

# The checks of every landing, after the placed flow
ci: check-constraints check-floorplan vt-mix early equiv

clean:
	rm -rf $(BUILD)

FORCE:

# Checks of every landing: the sources, then the placed flow
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
test:
	@echo "test: sign-off checks of the sources ($(SOURCE_CHECKS))"
	@signoff run signoff/$(BLOCK).toml --only $(SOURCE_CHECKS) -j $(THREADS) --out build/signoff/$(BLOCK)-sources
	@$(MAKE) --no-print-directory ci
