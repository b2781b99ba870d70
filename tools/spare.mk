# Spare mapping command

# Map a patch module onto the spare cells' functions: module, netlist
SPARE_SYNTH_SCRIPT := tools/spare_synth.tcl
SPARE_SYNTH_RUN = SPARE_LIBERTY="$(SPARE_MAP_LIBERTY)" SPARE_CELLS="$(SPARE_MAP_CELLS)" SPARE_TOP=spare_patch \
  SPARE_MODULE=$(1) SPARE_OUT=$(2) $(SYNTH_TOOL) $(SPARE_SYNTH_SCRIPT)
