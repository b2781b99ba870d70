# Low-power version of release 2.0

# Sources
# Release 1.0's RTL with the status ECO's patch, the metal-only change's
# patch and the memory clock gates' patch, in copies; the testbench is the
# metal-only change's patched copy, unchanged.
LP_DESIGN := lp/pdoa-lp.json
LP_RTL_PATCH := lp/lp_rtl.patch
LP_MODELS := lp/cells/ICGx8DC_ASAP7_75t_SL.sv

.PHONY: lp-sources lp-bench ci-lp

$(LP_DIR)/sources.sha: FORCE
	@scripts/stamp.sh $@ $(FROZEN_RTL_FILES) $(STATUS_RTL_PATCH) $(METAL_RTL_PATCH) $(LP_RTL_PATCH)

$(LP_DIR)/patched: $(LP_DIR)/sources.sha $(METAL_DIR)/patched
	@rm -rf $(LP_DIR)/rtl
	@mkdir -p $(LP_DIR)/rtl
	@cp $(METAL_RTL_FILES) $(LP_DIR)/rtl/
	@patch -s -p1 -d $(LP_DIR) --no-backup-if-mismatch < $(LP_RTL_PATCH)
	@touch $@
	@echo "lp: patched copies of the RTL in $(LP_DIR)"

$(LP_RTL_FILES): $(LP_DIR)/patched

lp-sources: $(LP_DIR)/patched

# The version's own settings, simulations and spare cells
ifeq ($(CONFIG),$(LP_CONFIG))
HANDOFF_FILES += $(ECO_DIR)/spare_cells.txt
handoff-config: $(ECO_DIR)/spare_cells.txt
$(SYNTH_DIR)/inputs.sha: $(LP_DIR)/patched
VERIF_MODELS += $(LP_MODELS)

# Spare clusters on the first placement, on the spare base's grid rule
# (make include of the spare base), before the chains are stitched
LP_CLUSTERS := $(PLACE_DIR)/spare_clusters.txt

$(LP_CLUSTERS): $(PLACE_DIR)/3_1_global.odb scripts/spare_grid.py
	@python3 scripts/spare_grid.py --def $(PLACE_DIR)/3_1_global.def --lef $(LAYOUT_LEFS) --pitch $(SPARE_PITCH) \
	  --least $(SPARE_LEAST) --out $@.new > $(PLACE_DIR)/spare_grid.log 2>&1 || { cat $(PLACE_DIR)/spare_grid.log; exit 1; }
	@mv $@.new $@; grep "^spare-grid:" $(PLACE_DIR)/spare_grid.log

$(PLACE_DIR)/3_1_spare.sha: $(PLACE_DIR)/3_1_global.odb $(LP_CLUSTERS) FORCE
	@scripts/stamp.sh $@ $(PLACE_DIR)/3_1_global.odb $(LP_CLUSTERS) flow/$(BLOCK)/lp_spare.tcl "fabric $(SPARE_FABRIC)" \
	  $(FLOW_LIB) $(sort $(BASE_SETUP) $(FLOW_SETUP)) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(FLOW_THREADS)"

$(PLACE_DIR)/3_1_spare.odb: $(PLACE_DIR)/3_1_spare.sha
	@echo "flow: 3_1_spare from $(PLACE_DIR)/3_1_global.odb"
	@FLOW_STEP=3_1_spare FLOW_SCRIPT=flow/$(BLOCK)/lp_spare.tcl FLOW_PART=cells FLOW_INPUT=$(PLACE_DIR)/3_1_global.odb \
	  FLOW_DIR=$(PLACE_DIR) FLOW_CHECK=0 FLOW_SETUP=$(FLOW_SETUP) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	  SPARE_CLUSTERS=$(LP_CLUSTERS) SPARE_FABRIC=$(SPARE_FABRIC) \
	  $(PNR_RUN) > $(PLACE_DIR)/3_1_spare.log 2>&1 || { tail -30 $(PLACE_DIR)/3_1_spare.log; exit 1; }
	@grep -E "^flow: " $(PLACE_DIR)/3_1_spare.log

# The spare cells of the hand-off, at their places in the leakage
# recovery's layout: name, cell and lower left corner in microns, each of
# the spare stage's list found once
$(ECO_DIR)/spare_cells.txt: $(ECO_DEF) $(PLACE_DIR)/3_1_spare.odb
	@awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^spare_[0-9]+_/ { for (i = 3; i <= NF; i++) if ($$i == "PLACED" || $$i == "FIXED") \
	    printf "%s %s %.3f %.3f\n", $$2, $$3, $$(i + 2) / unit, $$(i + 3) / unit }' $(ECO_DEF) > $@.new
	@if [ "$$(cut -d' ' -f1,2 $@.new | sort)" != "$$(sort $(PLACE_DIR)/spare_cells.txt)" ]; then \
	  echo "lp: FAIL, the spare cells in $(ECO_DEF) are not those of $(PLACE_DIR)/spare_cells.txt"; rm -f $@.new; exit 1; fi
	@mv $@.new $@; echo "lp: $$(wc -l < $@) spare cells listed in $@"
endif

# The metal-only change's testbench on the version's RTL, in the sign-off
# command, for every landing
ci-lp: $(LP_DIR)/patched $(METAL_DIR)/patched
	@echo "ci-lp: sign-off checks of the low-power version's sources (lock,design,bench)"
	@signoff run signoff/$(LP_CONFIG).toml --only lock,design,bench -j $(THREADS) --out build/signoff/$(LP_CONFIG)-sources

# Power and static drop over the four preambles alone, from the first
# sample to the last result, for the low-power version's leakage recovery,
# on a configuration of its own with that power window. preamble-metal
# does the same for release 1.3's metal-only change, at a commit that
# builds release 1.3 (README).
.PHONY: preamble-power preamble-metal preamble-lp

preamble-power: preamble-lp

preamble-metal:
	@$(MAKE) --no-print-directory metal-eco CONFIG=$(BLOCK) THREADS=$(THREADS)
	@echo "preamble-power: pdoa-metal-eco over the preambles"
	@signoff run signoff/pdoa-metal-eco-preamble.toml --only power,ir -j 4 --out build/signoff/pdoa-metal-eco-preamble

preamble-lp:
	@$(MAKE) --no-print-directory eco CONFIG=$(LP_CONFIG) THREADS=$(THREADS)
	@echo "preamble-power: pdoa-lp-eco over the preambles"
	@signoff run signoff/pdoa-lp-eco-preamble.toml --only power,ir -j 4 --out build/signoff/pdoa-lp-eco-preamble

# Clock edges and loop margins at the macros of a routed layout, one
# corner a call: each macro's edge no later than its sum registers' mean
# and the read setup at SS, the write data hold at FF, against release
# 1.0's margins after its leakage ECO. MACRO_CHECK=0 only reports, as for
# release 1.0's own layout; MACRO_MIN_SETUP=100 shows the check failing.
MACRO_CLOCK_DEF ?= $(ECO_DEF)
MACRO_CLOCK_SPEF ?= $(ECO_DIR)/$(BLOCK).spef
MACRO_CHECK ?= 1
MACRO_MIN_SETUP ?= 22.6
MACRO_MIN_HOLD ?= 15.0

.PHONY: macro-clock

macro-clock: $(MACRO_CLOCK_DEF)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  FLOW_SETUP=$(FLOW_SETUP) MACRO_CORNER=$$corner MACRO_DEF=$(MACRO_CLOCK_DEF) MACRO_SPEF=$(MACRO_CLOCK_SPEF) \
	    MACRO_SDC=$(SDC_FUNC) MACRO_CHECK=$(MACRO_CHECK) MACRO_MIN_SETUP=$(MACRO_MIN_SETUP) MACRO_MIN_HOLD=$(MACRO_MIN_HOLD) \
	    $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/macro_clock.tcl \
	    > $(dir $(MACRO_CLOCK_DEF))macro_clock_$$corner.log 2>&1 || failed=1; \
	  grep "^macro-clock:" $(dir $(MACRO_CLOCK_DEF))macro_clock_$$corner.log \
	    || tail -5 $(dir $(MACRO_CLOCK_DEF))macro_clock_$$corner.log; \
	done; exit $$failed

# Pictures of the placed and the routed layout, spare cells in red and the
# macro clock gates in orange
LP_PICTURES := runs/pdoa-lp_gates_placed.png runs/pdoa-lp_gates_routed.png
LP_GATE_PATTERN := u_sram\.u_clock_gate\.u_icg$$

.PHONY: lp-pictures

runs/pdoa-lp_gates_placed.png: build/pdoa-lp/place/pdoa.def scripts/spare_picture.py
	@python3 scripts/spare_picture.py --def $< --lef $(wordlist 2,5,$(LAYOUT_LEFS)) --mark '$(LP_GATE_PATTERN)' \
	  --mark-label "macro clock gates" --out $@

runs/pdoa-lp_gates_routed.png: build/pdoa-lp/eco/pdoa.def scripts/spare_picture.py
	@python3 scripts/spare_picture.py --def $< --lef $(wordlist 2,5,$(LAYOUT_LEFS)) --mark '$(LP_GATE_PATTERN)' \
	  --mark-label "macro clock gates" --out $@

lp-pictures: $(LP_PICTURES)

# Each macro's clock-pin toggle rate against its enable's duty, from the
# sign-off's workload activity of the leakage recovery (or of another run
# named by MACRO_ACTIVITY). The activity of release 1.3's metal-only change
# shows the check failing: its macros have no gates of their own.
MACRO_ACTIVITY ?= build/signoff/$(LP_CONFIG)-eco/activity/activity.tcl

.PHONY: macro-toggle

macro-toggle: scripts/macro_toggle.py
	@python3 scripts/macro_toggle.py --activity $(MACRO_ACTIVITY)
