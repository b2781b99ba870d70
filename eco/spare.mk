# Spare base and metal-only change

include tools/spare.mk

# Metal-only change: sources
# Two STATUS fields, chain A and B clipped since enable. The RTL and
# testbench are the status ECO's patched copies with a second patch.
METAL_DIR := build/$(BLOCK)/metal
METAL_DESIGN := eco/pdoa-metal.json
METAL_RTL_PATCH := eco/metal_rtl.patch
METAL_TB_PATCH := eco/metal_tb.patch
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(FROZEN_RTL_FILES))
METAL_TB := $(METAL_DIR)/tb/pdoa_tb.sv
METAL_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
METAL_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(BLOCK).v
METAL_BENCH_DIR := $(METAL_DIR)/bench

.PHONY: metal-sources metal-bench metal-synth metal-faults

# Patch the status ECO's copies again
$(METAL_DIR)/sources.sha: FORCE
	@scripts/stamp.sh $@ $(FROZEN_RTL_FILES) tb/pdoa_tb.sv $(STATUS_RTL_PATCH) $(STATUS_TB_PATCH) $(METAL_RTL_PATCH) $(METAL_TB_PATCH)

$(METAL_DIR)/patched: $(METAL_DIR)/sources.sha $(STATUS_DIR)/patched
	@rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb
	@mkdir -p $(METAL_DIR)/rtl $(METAL_DIR)/tb
	@cp $(STATUS_RTL_FILES) $(METAL_DIR)/rtl/
	@cp $(STATUS_TB) $(METAL_DIR)/tb/
	@patch -s -p1 -d $(METAL_DIR) --no-backup-if-mismatch < $(METAL_RTL_PATCH)
	@if [ -s $(METAL_TB_PATCH) ]; then patch -s -p1 -d $(METAL_DIR) --no-backup-if-mismatch < $(METAL_TB_PATCH); fi
	@touch $@
	@echo "metal: patched copies of the RTL and testbench in $(METAL_DIR)"

$(METAL_RTL_FILES) $(METAL_TB): $(METAL_DIR)/patched

metal-sources: $(METAL_DIR)/patched

# Build the doubly patched testbench and run its sign-off runs one by one
$(METAL_BENCH_DIR)/pdoa_tb: $(METAL_DIR)/patched $(METAL_BENCH_FILES) $(wildcard eco/tb/*) $(VERIF_MODELS) $(METAL_DESIGN)
	@mkdir -p $(METAL_BENCH_DIR)
	@printf '%s\n' $(METAL_RTL_FILES) $(VERIF_MODELS) $(METAL_BENCH_FILES) > $(METAL_BENCH_DIR)/files.f
	@echo "metal-bench: building pdoa_tb from the patched copies"
	@$(call SIM_BENCH_BUILD,pdoa_tb,$(METAL_BENCH_DIR)/files.f,$(METAL_BENCH_DIR)) > $(METAL_BENCH_DIR)/build.log 2>&1 || \
	  { tail -20 $(METAL_BENCH_DIR)/build.log; exit 1; }

metal-bench: $(METAL_BENCH_DIR)/pdoa_tb
	@for run in $(METAL_BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ' ' '_'); \
	  start=$$(date +%s%N); \
	  $(call SIM_BENCH_RUN,$(METAL_BENCH_DIR),pdoa_tb,$$args +period_ns=1) > $(METAL_BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	  if [ "$$(grep -v '^- ' $(METAL_BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf 'metal-bench: %-20s %6s s  %s\n' $$name $$seconds $$verdict; \
	  [ $$verdict = PASS ] || { tail -5 $(METAL_BENCH_DIR)/$$name.log; exit 1; }; \
	done
	@echo "metal-bench: PASS"

# Run the new run on faulty copies of the doubly patched RTL, each of which must fail it
metal-faults: $(METAL_DIR)/patched
	@THREADS=$(THREADS) scripts/fault_copies.sh

# Synthesize the doubly patched RTL with release 1.0's script and settings
$(METAL_SYNTH_DIR)/inputs.sha: $(METAL_DIR)/patched FORCE
	@scripts/stamp.sh $@ $(METAL_RTL_FILES) $(SDC_FUNC) $(BASE_SETUP) $(SYNTH_SCRIPT) tools/tools.mk "$(TOOL_VERSIONS)" "threads $(FLOW_THREADS)"

$(METAL_NETLIST): RTL_FILES := $(METAL_RTL_FILES)
$(METAL_NETLIST): SYNTH_DIR := $(METAL_SYNTH_DIR)
$(METAL_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha
	@echo "synth: doubly patched RTL of the metal-only change"
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log | sed 's/^/synth: /'; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"

metal-synth: $(METAL_NETLIST)

# Spare base
# About 36 clusters of spare gates and a scan flop each, added in free
# sites of the status ECO's routed database on a grid over the placed
# logic. Their tie nets and scan links are routed on M2 to M4 alone, with
# every other wire held.
SPARE_DIR := build/$(BLOCK)/spare
SPARE_DEF := $(SPARE_DIR)/$(BLOCK).def
SPARE_GDS := $(SPARE_DIR)/$(BLOCK).gds
SPARE_CLUSTERS := $(SPARE_DIR)/clusters.txt
SPARE_PLACES := $(SPARE_DIR)/spare_places.txt
SPARE_PITCH ?= 18
SPARE_LEAST ?= 120
SPARE_FABRIC ?= 4
ROUTE_LAYERS ?= M2-M4
# The spare flops' clock branches reach up to the tree's own layers, since
# a branch of 55 um on M2 to M4 gave its pin 62 ps of slew at TT (limit 60)
CLOCK_ROUTE_LAYERS ?= M2-M7
CLOCK_TREE_LAYERS ?= M4-M7
# A branch starts at a pin of its net; anchors on the net's wire left a
# spacing mark against a held wire in the spare base
ROUTE_ANCHOR ?= pin

.PHONY: spare-grid spare-base

$(SPARE_CLUSTERS): $(STATUS_DEF) scripts/spare_grid.py scripts/def_splice.py
	@mkdir -p $(SPARE_DIR)
	@python3 scripts/spare_grid.py --def $(STATUS_DEF) --lef $(LAYOUT_LEFS) --pitch $(SPARE_PITCH) --least $(SPARE_LEAST) \
	  --out $@.new --places $(SPARE_PLACES) > $(SPARE_DIR)/grid.log 2>&1 || { cat $(SPARE_DIR)/grid.log; exit 1; }
	@mv $@.new $@; grep "^spare-grid:" $(SPARE_DIR)/grid.log

$(SPARE_PLACES): $(SPARE_CLUSTERS)

spare-grid: $(SPARE_CLUSTERS)

# Add the clusters, clock and stitch their flops
$(SPARE_DIR)/6_4_spare_cells.sha: $(STATUS_DIR)/6_3_status.odb $(SPARE_CLUSTERS) $(SPARE_PLACES) $(STATUS_SCAN) FORCE
	@scripts/stamp.sh $@ $(STATUS_DIR)/6_3_status.odb $(SPARE_CLUSTERS) $(SPARE_PLACES) $(STATUS_SCAN) flow/$(BLOCK)/spare.tcl \
	  flow/$(BLOCK)/spare_procs.tcl "fabric $(SPARE_FABRIC)" $(FLOW_LIB) $(BASE_SETUP) $(SDC_FUNC) $(SDC_SHIFT) \
	  tools/tools.mk "$(TOOL_VERSIONS)" "threads $(FLOW_THREADS)"

$(SPARE_DIR)/6_4_spare_cells.odb: $(SPARE_DIR)/6_4_spare_cells.sha
	@echo "flow: 6_4_spare_cells from $(STATUS_DIR)/6_3_status.odb"
	@FLOW_STEP=6_4_spare_cells FLOW_SCRIPT=flow/$(BLOCK)/spare.tcl FLOW_PART=cells FLOW_INPUT=$(STATUS_DIR)/6_3_status.odb \
	  FLOW_DIR=$(SPARE_DIR) FLOW_CHECK=0 FLOW_SETUP=$(BASE_SETUP) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	  SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_PLACES=$(SPARE_PLACES) SPARE_CHAINS=$(STATUS_SCAN) SPARE_FABRIC=$(SPARE_FABRIC) \
	  $(PNR_RUN) > $(SPARE_DIR)/6_4_spare_cells.log 2>&1 || { tail -30 $(SPARE_DIR)/6_4_spare_cells.log; exit 1; }
	@grep -E "^flow: 6_4_spare_cells (.*floor|[0-9]+ |chain)" $(SPARE_DIR)/6_4_spare_cells.log

# Route the spares' nets with every other wire held
# Held routing reads and writes DEF; the step's list says which nets are
# new or rerouted whole and which keep their released wire and gain a
# branch.
$(SPARE_DIR)/6_4_spare_routed.def: $(SPARE_DIR)/6_4_spare_cells.odb scripts/def_splice.py scripts/route_held.tcl
	@echo "route: spare nets on $(ROUTE_LAYERS) with every other wire held"
	@awk '$$1 != "clock" { print $$2, ($$1 == "branch" ? "branch" : "route") }' $(SPARE_DIR)/route_nets.txt > $(SPARE_DIR)/held_nets.txt
	@python3 scripts/def_splice.py hold --layout $(SPARE_DIR)/6_4_spare_cells.def --released $(STATUS_DEF) --lef $(LAYOUT_LEFS) \
	  --nets $(SPARE_DIR)/held_nets.txt --layers $(ROUTE_LAYERS) --anchor $(ROUTE_ANCHOR) --out $(SPARE_DIR)/held.def --plan $(SPARE_DIR)/held_plan.json \
	  > $(SPARE_DIR)/held.log 2>&1 || { tail -20 $(SPARE_DIR)/held.log; exit 1; }
	@FLOW_SETUP=$(BASE_SETUP) HELD_DEF=$(SPARE_DIR)/held.def HELD_OUT=$(SPARE_DIR)/held_routed.def HELD_LAYERS=$(ROUTE_LAYERS) \
	  HELD_THREADS=$(FLOW_THREADS) $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit scripts/route_held.tcl \
	  > $(SPARE_DIR)/route_held.log 2>&1 || { tail -20 $(SPARE_DIR)/route_held.log; exit 1; }
	@grep "^route-held:" $(SPARE_DIR)/route_held.log
	@python3 scripts/def_splice.py splice --layout $(SPARE_DIR)/6_4_spare_cells.def --routed $(SPARE_DIR)/held_routed.def \
	  --plan $(SPARE_DIR)/held_plan.json --lef $(LAYOUT_LEFS) --out $(SPARE_DIR)/6_4_spare_signal.def > $(SPARE_DIR)/splice.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/splice.log; exit 1; }
	@grep -E "^def-splice: (wrote|PASS|FAIL)" $(SPARE_DIR)/splice.log
	@echo "route: clock branches on $(CLOCK_ROUTE_LAYERS) with every other wire held"
	@awk '$$1 == "clock" { print $$2, "branch" }' $(SPARE_DIR)/route_nets.txt > $(SPARE_DIR)/held_clock_nets.txt
	@python3 scripts/def_splice.py hold --layout $(SPARE_DIR)/6_4_spare_signal.def --released $(STATUS_DEF) --lef $(LAYOUT_LEFS) \
	  --nets $(SPARE_DIR)/held_clock_nets.txt --layers $(CLOCK_ROUTE_LAYERS) --anchor $(ROUTE_ANCHOR) --out $(SPARE_DIR)/held_clock.def \
	  --plan $(SPARE_DIR)/held_clock_plan.json > $(SPARE_DIR)/held_clock.log 2>&1 || { tail -20 $(SPARE_DIR)/held_clock.log; exit 1; }
	@FLOW_SETUP=$(BASE_SETUP) HELD_DEF=$(SPARE_DIR)/held_clock.def HELD_OUT=$(SPARE_DIR)/held_clock_routed.def \
	  HELD_LAYERS=$(CLOCK_ROUTE_LAYERS) HELD_CLOCK_LAYERS=$(CLOCK_TREE_LAYERS) \
	  HELD_THREADS=$(FLOW_THREADS) $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit scripts/route_held.tcl \
	  > $(SPARE_DIR)/route_held_clock.log 2>&1 || { tail -20 $(SPARE_DIR)/route_held_clock.log; exit 1; }
	@grep "^route-held:" $(SPARE_DIR)/route_held_clock.log
	@python3 scripts/def_splice.py splice --layout $(SPARE_DIR)/6_4_spare_signal.def --routed $(SPARE_DIR)/held_clock_routed.def \
	  --plan $(SPARE_DIR)/held_clock_plan.json --lef $(LAYOUT_LEFS) --out $@.new > $(SPARE_DIR)/splice_clock.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/splice_clock.log; exit 1; }
	@mv $@.new $@; grep -E "^def-splice: (wrote|PASS|FAIL)" $(SPARE_DIR)/splice_clock.log

# Time the spare base and write its netlist
$(SPARE_DIR)/6_4_spare.odb: $(SPARE_DIR)/6_4_spare_routed.def
	@echo "flow: 6_4_spare from $<"
	@FLOW_STEP=6_4_spare FLOW_SCRIPT=flow/$(BLOCK)/spare.tcl FLOW_PART=finish FLOW_INPUT=$< \
	  FLOW_DIR=$(SPARE_DIR) FLOW_CHECK=2 FLOW_SETUP=$(BASE_SETUP) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	  SPARE_FLOORS=$(SPARE_DIR)/floors.txt \
	  $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/$(BLOCK)/def_run.tcl > $(SPARE_DIR)/6_4_spare.log 2>&1 \
	  || { tail -30 $(SPARE_DIR)/6_4_spare.log; exit 1; }
	@grep -E "^(flow|check): " $(SPARE_DIR)/6_4_spare.log | grep -v "^flow: step"

$(SPARE_DEF): $(SPARE_DIR)/6_4_spare.odb
	@cp $(SPARE_DIR)/6_4_spare.def $@
	@echo "spare: layout, netlist and parasitics in $(SPARE_DIR)"

spare-base: $(SPARE_DEF)

# Stream, leakage and picture of the spare base
$(SPARE_GDS): $(SPARE_DEF) scripts/gds_merge.py
	@echo "spare: streaming $(SPARE_DEF) to $@"
	@python3 scripts/gds_merge.py --def $(SPARE_DEF) --top $(BLOCK) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(SPARE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/gds.log; exit 1; }
	@grep -E "^gds: (wrote|FAIL)" $(SPARE_DIR)/gds.log

SPARE_LEAKAGE := $(SPARE_DIR)/leakage.rpt

$(SPARE_LEAKAGE): $(STATUS_DEF) $(SPARE_DEF) scripts/leakage.tcl
	@echo "spare: leakage of $(STATUS_DEF) and $(SPARE_DEF) at TT"
	@FLOW_SETUP=$(FLOW_SETUP) LEAKAGE_SDC=$(SDC_FUNC) LEAKAGE_DIR=$(SPARE_DIR) \
	  LEAKAGE_LAYOUTS="status $(STATUS_DEF) spare $(SPARE_DEF)" LEAKAGE_SLVT_MAX=$(SLVT_MAX_PCT) LEAKAGE_RVT_MIN=$(RVT_MIN_PCT) \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/leakage.tcl > $(SPARE_DIR)/leakage.log 2>&1; \
	  status=$$?; grep "^leakage:" $(SPARE_DIR)/leakage.log > $@; cat $@; \
	  if [ $$status != 0 ] || ! grep -q "^leakage: PASS" $@; then tail -5 $(SPARE_DIR)/leakage.log; rm -f $@; exit 1; fi

spare-base: $(SPARE_GDS) $(SPARE_LEAKAGE)

SPARE_PICTURE := runs/pdoa-spare_base.png

$(SPARE_PICTURE): $(SPARE_DEF) scripts/spare_picture.py
	@python3 scripts/spare_picture.py --def $(SPARE_DEF) --lef $(wordlist 2,5,$(LAYOUT_LEFS)) --out $@

spare-picture: $(SPARE_PICTURE)

# Hand-off of the spare base
SPARE_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(SPARE_DIR)/$(BLOCK)_$(corner).lib)
SPARE_LVS := $(SPARE_DIR)/$(BLOCK)_lvs.v
SPARE_VT := $(SPARE_DIR)/$(BLOCK)_vt_leakage.rpt
SPARE_SCAN := $(SPARE_DIR)/$(BLOCK)_scan_chains.txt
SPARE_SDCS := $(foreach case,$(HANDOFF_CASES),$(SPARE_DIR)/$(BLOCK)_$(case).sdc)
SPARE_HANDOFF_FILES = $(SPARE_GDS) $(SPARE_DIR)/$(BLOCK).lef $(SPARE_VIEW_LIBS) $(SPARE_DIR)/$(BLOCK).v $(SPARE_LVS) \
  $(SPARE_DIR)/$(BLOCK).spef $(SPARE_VT) $(SPARE_SCAN) $(SPARE_DIR)/spare_cells.txt

.PHONY: handoff-spare spare-signoff spare-picture

$(SPARE_DIR)/$(BLOCK)_%.lib: $(SPARE_DEF) $(VIEW_SDC) flow/$(BLOCK)/final.tcl scripts/liberty_conditions.py
	@echo "spare: timing view at the $* corner"
	@FLOW_STEP=7_$*_view FLOW_SCRIPT=flow/$(BLOCK)/final.tcl FLOW_PART=model FLOW_CORNER=$* \
	  FLOW_INPUT=$(SPARE_DIR)/6_4_spare.odb FLOW_DIR=$(SPARE_DIR) FLOW_CHECK=0 FLOW_SETUP=$(FLOW_SETUP) \
	  FLOW_SDC=$(VIEW_SDC) $(PNR_RUN) > $(SPARE_DIR)/7_$*_view.log 2>&1 || { tail -30 $(SPARE_DIR)/7_$*_view.log; exit 1; }
	@rm -f $(SPARE_DIR)/7_$*_view.odb $(SPARE_DIR)/7_$*_view.def
	@python3 scripts/liberty_conditions.py --view $@ --reference $(call corner_library,$*) || { rm -f $@; exit 1; }

$(SPARE_LVS): $(SPARE_DEF) scripts/lvs_netlist.tcl
	@echo "spare: LVS netlist $@"
	@NETLIST_DB=$(SPARE_DIR)/6_4_spare.odb NETLIST_OUT=$@ \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/lvs_netlist.tcl > $(SPARE_DIR)/lvs_netlist.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/lvs_netlist.log; rm -f $@; exit 1; }

$(SPARE_VT): $(SPARE_LEAKAGE)
	@{ echo "pdoa spare base Vt mix and standard-cell leakage, from $(SPARE_DIR)/6_4_spare.odb (spare base) and $(STATUS_DIR)/6_3_status.odb (release 1.2)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes'), written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  echo; sed 's/^leakage: //' $(SPARE_LEAKAGE); } > $@

handoff-spare: $(SPARE_HANDOFF_FILES)
	@$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(SPARE_DIR)
	@python3 scripts/check_lvs_netlist.py --def $(SPARE_DEF) --netlist $(SPARE_LVS)
	@$(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(SPARE_SCAN) $(STATUS_VERIF)
	@cd $(SPARE_DIR) && for file in $(notdir $(SPARE_HANDOFF_FILES) $(SPARE_SDCS)); do \
	  printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file; done > manifest.txt
	@cat $(SPARE_DIR)/manifest.txt

# Sign-off of the spare base: the project's own checks of the layout, the
# patched RTL's checks being the status ECO's, and the command on its own
# configuration, early on the layout first
spare-signoff:
	@$(MAKE) --no-print-directory spare-base THREADS=$(THREADS)
	@status=0; \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_SETUP=$(FLOW_SETUP) CLOCK_CORNER=$$corner CLOCK_NAME=core_clk CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	      CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_DEF=$(SPARE_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(SPARE_DIR)/$(BLOCK).spef \
	      $(CLOCK_RUN) > $(SPARE_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	    grep "^clock-tree:" $(SPARE_DIR)/clock_tree_$$corner.log; \
	  done; \
	  python3 scripts/vt_mix.py $(STATUS_NETLIST) $(SPARE_DEF) || status=1; \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(SPARE_DEF) || status=1; \
	  $(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(SPARE_SCAN) VERIF_RTL="$(STATUS_RTL_FILES)" VERIF_DIR=$(SPARE_DIR)/verif || status=1; \
	  signoff run signoff/pdoa-spare.toml --early $(SPARE_DEF) --out build/signoff/pdoa-spare-early || status=1; \
	  signoff run signoff/pdoa-spare.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  echo "spare-signoff: own checks and sign-off command finished with status $$status"; exit $$status

# Metal-only change on the spare base
# The changed cones are found by simulating both synthesized netlists,
# mapped onto the spare cells' functions by synthesis, and bound to free
# spares near their ends. Only wires change.
METAL_PATCH_DIR := $(METAL_DIR)/patch
METAL_DEF := $(METAL_DIR)/$(BLOCK).def
METAL_GDS := $(METAL_DIR)/$(BLOCK).gds
SPARE_MAP_LIBERTY := $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*))
SPARE_MAP_CELLS := $(foreach cell,INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 XOR2x1,$(cell)_ASAP7_75t_R)
# Least setup slack, in ps, of a layout net that the patch may load
METAL_REUSE_SLACK ?= 50

.PHONY: metal-patch metal-eco metal-picture handoff-metal metal-signoff ci-metal signoff-spare signoff-metal

$(METAL_PATCH_DIR)/patch.v: $(STATUS_NETLIST) $(METAL_NETLIST) $(SPARE_DIR)/6_4_spare.odb scripts/metal_patch.py scripts/eco_cones.py
	@mkdir -p $(METAL_PATCH_DIR)
	@python3 scripts/metal_patch.py cones --released $(STATUS_NETLIST) --patched $(METAL_NETLIST) --layout $(SPARE_DIR)/$(BLOCK).v \
	  --liberty $(STATUS_LIBERTY) --macro $(notdir $(basename $(lastword $(STATUS_LIBERTY)))) --slack $(SPARE_DIR)/slack.txt \
	  --reuse-slack $(METAL_REUSE_SLACK) --module $@.new --map $(METAL_PATCH_DIR)/map.json > $(METAL_PATCH_DIR)/cones.log 2>&1 \
	  || { tail -20 $(METAL_PATCH_DIR)/cones.log; exit 1; }
	@mv $@.new $@; grep "^metal-patch:" $(METAL_PATCH_DIR)/cones.log

$(METAL_PATCH_DIR)/mapped.v: $(METAL_PATCH_DIR)/patch.v tools/spare_synth.tcl tools/spare.mk
	@echo "synth: the patch onto the spares' functions"
	@$(call SPARE_SYNTH_RUN,$<,$@) > $(METAL_PATCH_DIR)/mapped.log 2>&1 || { tail -20 $(METAL_PATCH_DIR)/mapped.log; exit 1; }

$(METAL_PATCH_DIR)/patch.tcl: $(METAL_PATCH_DIR)/mapped.v scripts/metal_patch.py
	@python3 scripts/metal_patch.py bind --map $(METAL_PATCH_DIR)/map.json --mapped $< --layout $(SPARE_DIR)/$(BLOCK).v \
	  --def $(SPARE_DEF) --out $@.new > $(METAL_PATCH_DIR)/bind.log 2>&1 || { tail -20 $(METAL_PATCH_DIR)/bind.log; exit 1; }
	@mv $@.new $@; grep "^metal-patch:" $(METAL_PATCH_DIR)/bind.log

metal-patch: $(METAL_PATCH_DIR)/patch.tcl

# Wire the spares, route the changed nets with every other wire held
$(METAL_DIR)/6_5_metal_cells.odb: $(METAL_PATCH_DIR)/patch.tcl $(SPARE_DIR)/6_4_spare.odb flow/$(BLOCK)/metal.tcl flow/$(BLOCK)/spare_procs.tcl
	@echo "flow: 6_5_metal_cells from $(SPARE_DIR)/6_4_spare.odb"
	@FLOW_STEP=6_5_metal_cells FLOW_SCRIPT=flow/$(BLOCK)/metal.tcl FLOW_PART=cells FLOW_INPUT=$(SPARE_DIR)/6_4_spare.odb \
	  FLOW_DIR=$(METAL_DIR) FLOW_CHECK=0 FLOW_SETUP=$(BASE_SETUP) FLOW_SDC=$(SDC_FUNC) METAL_PATCH=$(METAL_PATCH_DIR)/patch.tcl \
	  $(PNR_RUN) > $(METAL_DIR)/6_5_metal_cells.log 2>&1 || { tail -30 $(METAL_DIR)/6_5_metal_cells.log; exit 1; }
	@grep -E "^flow: 6_5_metal_cells" $(METAL_DIR)/6_5_metal_cells.log

$(METAL_DIR)/6_5_metal_routed.def: $(METAL_DIR)/6_5_metal_cells.odb scripts/def_splice.py scripts/route_held.tcl
	@echo "route: changed nets on $(ROUTE_LAYERS) with every other wire held"
	@awk '{ print $$2, ($$1 == "branch" ? "branch" : "route") }' $(METAL_DIR)/route_nets.txt > $(METAL_DIR)/held_nets.txt
	@python3 scripts/def_splice.py hold --layout $(METAL_DIR)/6_5_metal_cells.def --released $(SPARE_DEF) --lef $(LAYOUT_LEFS) \
	  --nets $(METAL_DIR)/held_nets.txt --layers $(ROUTE_LAYERS) --anchor $(ROUTE_ANCHOR) --out $(METAL_DIR)/held.def --plan $(METAL_DIR)/held_plan.json \
	  > $(METAL_DIR)/held.log 2>&1 || { tail -20 $(METAL_DIR)/held.log; exit 1; }
	@FLOW_SETUP=$(BASE_SETUP) HELD_DEF=$(METAL_DIR)/held.def HELD_OUT=$(METAL_DIR)/held_routed.def HELD_LAYERS=$(ROUTE_LAYERS) \
	  HELD_THREADS=$(FLOW_THREADS) $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit scripts/route_held.tcl \
	  > $(METAL_DIR)/route_held.log 2>&1 || { tail -20 $(METAL_DIR)/route_held.log; exit 1; }
	@grep "^route-held:" $(METAL_DIR)/route_held.log
	@python3 scripts/def_splice.py splice --layout $(METAL_DIR)/6_5_metal_cells.def --routed $(METAL_DIR)/held_routed.def \
	  --plan $(METAL_DIR)/held_plan.json --lef $(LAYOUT_LEFS) --out $@.new > $(METAL_DIR)/splice.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/splice.log; exit 1; }
	@mv $@.new $@; grep -E "^def-splice: (wrote|PASS|FAIL)" $(METAL_DIR)/splice.log

# Time the fix against the spare base's floors and write its netlist
$(METAL_DIR)/6_5_metal.odb: $(METAL_DIR)/6_5_metal_routed.def
	@echo "flow: 6_5_metal from $<"
	@FLOW_STEP=6_5_metal FLOW_SCRIPT=flow/$(BLOCK)/spare.tcl FLOW_PART=finish FLOW_INPUT=$< \
	  FLOW_DIR=$(METAL_DIR) FLOW_CHECK=2 FLOW_SETUP=$(BASE_SETUP) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	  SPARE_FLOORS=$(SPARE_DIR)/6_4_spare.floors.txt \
	  $(PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/$(BLOCK)/def_run.tcl > $(METAL_DIR)/6_5_metal.log 2>&1 \
	  || { tail -30 $(METAL_DIR)/6_5_metal.log; exit 1; }
	@grep -E "^(flow|check): " $(METAL_DIR)/6_5_metal.log | grep -v "^flow: step"

$(METAL_DEF): $(METAL_DIR)/6_5_metal.odb
	@cp $(METAL_DIR)/6_5_metal.def $@
	@echo "metal: layout, netlist and parasitics in $(METAL_DIR)"

$(METAL_GDS): $(METAL_DEF) scripts/gds_merge.py
	@echo "metal: streaming $(METAL_DEF) to $@"
	@python3 scripts/gds_merge.py --def $(METAL_DEF) --top $(BLOCK) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram_.*' --out $@ > $(METAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/gds.log; exit 1; }
	@grep -E "^gds: (wrote|FAIL)" $(METAL_DIR)/gds.log

METAL_LEAKAGE := $(METAL_DIR)/leakage.rpt

$(METAL_LEAKAGE): $(SPARE_DEF) $(METAL_DEF) scripts/leakage.tcl
	@echo "metal: leakage of $(SPARE_DEF) and $(METAL_DEF) at TT"
	@FLOW_SETUP=$(FLOW_SETUP) LEAKAGE_SDC=$(SDC_FUNC) LEAKAGE_DIR=$(METAL_DIR) \
	  LEAKAGE_LAYOUTS="status $(STATUS_DEF) spare $(SPARE_DEF) metal $(METAL_DEF)" LEAKAGE_SLVT_MAX=$(SLVT_MAX_PCT) LEAKAGE_RVT_MIN=$(RVT_MIN_PCT) \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/leakage.tcl > $(METAL_DIR)/leakage.log 2>&1; \
	  status=$$?; grep "^leakage:" $(METAL_DIR)/leakage.log > $@; cat $@; \
	  if [ $$status != 0 ] || ! grep -q "^leakage: PASS" $@; then tail -5 $(METAL_DIR)/leakage.log; rm -f $@; exit 1; fi

# Masks that the fix changes, from both DEFs
METAL_MASKS := $(METAL_DIR)/$(BLOCK)_changed_masks.txt

$(METAL_MASKS): $(SPARE_DEF) $(METAL_DEF) scripts/def_splice.py
	@python3 scripts/def_splice.py masks --before $(SPARE_DEF) --after $(METAL_DEF) --lef $(LAYOUT_LEFS) --out $@ \
	  > $(METAL_DIR)/masks.log 2>&1 || { tail -20 $(METAL_DIR)/masks.log; exit 1; }
	@cat $@

metal-eco: $(METAL_GDS) $(METAL_LEAKAGE) $(METAL_MASKS)

METAL_PICTURE := runs/pdoa-metal_eco.png

$(METAL_PICTURE): $(METAL_DEF) scripts/spare_picture.py
	@python3 scripts/spare_picture.py --def $(METAL_DEF) --lef $(wordlist 2,5,$(LAYOUT_LEFS)) --used $(METAL_DIR)/spares_used.txt --out $@

metal-picture: $(METAL_PICTURE)

# Hand-off of the fix
METAL_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(METAL_DIR)/$(BLOCK)_$(corner).lib)
METAL_LVS := $(METAL_DIR)/$(BLOCK)_lvs.v
METAL_VT := $(METAL_DIR)/$(BLOCK)_vt_leakage.rpt
METAL_SCAN := $(METAL_DIR)/$(BLOCK)_scan_chains.txt
METAL_SDCS := $(foreach case,$(HANDOFF_CASES),$(METAL_DIR)/$(BLOCK)_$(case).sdc)
METAL_HANDOFF_FILES = $(METAL_GDS) $(METAL_DIR)/$(BLOCK).lef $(METAL_VIEW_LIBS) $(METAL_DIR)/$(BLOCK).v $(METAL_LVS) \
  $(METAL_DIR)/$(BLOCK).spef $(METAL_VT) $(METAL_SCAN) $(METAL_MASKS) $(METAL_DIR)/spares_used.txt
METAL_VERIF := VERIF_RTL="$(METAL_RTL_FILES)" VERIF_DIR=$(METAL_DIR)/verif

$(METAL_DIR)/$(BLOCK)_%.lib: $(METAL_DEF) $(VIEW_SDC) flow/$(BLOCK)/final.tcl scripts/liberty_conditions.py
	@echo "metal: timing view at the $* corner"
	@FLOW_STEP=7_$*_view FLOW_SCRIPT=flow/$(BLOCK)/final.tcl FLOW_PART=model FLOW_CORNER=$* \
	  FLOW_INPUT=$(METAL_DIR)/6_5_metal.odb FLOW_DIR=$(METAL_DIR) FLOW_CHECK=0 FLOW_SETUP=$(FLOW_SETUP) \
	  FLOW_SDC=$(VIEW_SDC) $(PNR_RUN) > $(METAL_DIR)/7_$*_view.log 2>&1 || { tail -30 $(METAL_DIR)/7_$*_view.log; exit 1; }
	@rm -f $(METAL_DIR)/7_$*_view.odb $(METAL_DIR)/7_$*_view.def
	@python3 scripts/liberty_conditions.py --view $@ --reference $(call corner_library,$*) || { rm -f $@; exit 1; }

$(METAL_LVS): $(METAL_DEF) scripts/lvs_netlist.tcl
	@echo "metal: LVS netlist $@"
	@NETLIST_DB=$(METAL_DIR)/6_5_metal.odb NETLIST_OUT=$@ \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/lvs_netlist.tcl > $(METAL_DIR)/lvs_netlist.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/lvs_netlist.log; rm -f $@; exit 1; }

$(METAL_VT): $(METAL_LEAKAGE)
	@{ echo "pdoa metal-only change Vt mix and standard-cell leakage, from $(METAL_DIR)/6_5_metal.odb (fix), $(SPARE_DIR)/6_4_spare.odb (spare base) and $(STATUS_DIR)/6_3_status.odb (release 1.2)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes'), written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
	  echo; sed 's/^leakage: //' $(METAL_LEAKAGE); } > $@

handoff-metal: $(METAL_HANDOFF_FILES)
	@$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(METAL_DIR)
	@python3 scripts/check_lvs_netlist.py --def $(METAL_DEF) --netlist $(METAL_LVS)
	@$(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(METAL_SCAN) $(METAL_VERIF)
	@cd $(METAL_DIR) && for file in $(notdir $(METAL_HANDOFF_FILES) $(METAL_SDCS)); do \
	  printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file; done > manifest.txt
	@cat $(METAL_DIR)/manifest.txt

# Sign-off of the fix: the project's own checks of the doubly patched RTL
# and of the layout, and the command on its own configuration
metal-signoff:
	@$(MAKE) --no-print-directory metal-eco THREADS=$(THREADS)
	@status=0; \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_SETUP=$(FLOW_SETUP) CLOCK_CORNER=$$corner CLOCK_NAME=core_clk CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	      CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_DEF=$(METAL_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(METAL_DIR)/$(BLOCK).spef \
	      $(CLOCK_RUN) > $(METAL_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	    grep "^clock-tree:" $(METAL_DIR)/clock_tree_$$corner.log; \
	  done; \
	  python3 scripts/vt_mix.py $(METAL_NETLIST) $(METAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(METAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory xcheck latency $(METAL_VERIF) || status=1; \
	  $(MAKE) --no-print-directory scan-sim SCAN_DESCRIPTION=$(METAL_SCAN) $(METAL_VERIF) || status=1; \
	  $(MAKE) --no-print-directory metal-faults THREADS=$(THREADS) || status=1; \
	  signoff run signoff/pdoa-metal-eco.toml --early $(METAL_DEF) --out build/signoff/pdoa-metal-eco-early || status=1; \
	  signoff run signoff/pdoa-metal-eco.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  echo "metal-signoff: own checks and sign-off command finished with status $$status"; exit $$status

# The fix's checks of every landing: the doubly patched bench in the
# sign-off command. Its layouts need release 1.2's, which CI does not
# build, so make signoff runs their early sign-off.
ci-metal: $(METAL_DIR)/patched
	@echo "ci-metal: sign-off checks of the doubly patched sources (lock,design,bench)"
	@signoff run signoff/pdoa-metal-eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/pdoa-metal-eco-sources
