# A metal-only change: reference synthesis of the patched RTL with gatesyn, and the changed layout's
# database in laypnr

ECO_SYNTH_DIR := $(ECO_BUILD)/reference
ECO_CELLS := $(ECO_SOURCE)/rtl/cells/pce_revision.v
ECO_LAYOUT_THREADS := 4

# the patched RTL files, in the order of the change's design description
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')

STAMP_INPUTS_eco_reference = tools/synth.tcl $(SYNTH_VIEWS) $(SYNTH_CONSTRAINTS) $(SYNTH_LINK) $(eco_rtl) $(ECO_CELLS)
$(STAMPS)/eco_reference.sha: $(ECO_BUILD)/design.json

# the base's synthesis script on the patched RTL, with the patched revision cells linked in
$(ECO_SYNTH_DIR)/pce.v: $(STAMPS)/eco_reference.sha
	mkdir -p $(ECO_SYNTH_DIR)
	rm -f $@
	@echo "eco-reference: synthesizing the patched RTL"
	gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(eco_rtl) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-04|Warning|ERROR)' $(ECO_SYNTH_DIR)/synth.log | grep -v 'SV-265' || true
	python3 $(SYNTH_LINK) $(ECO_SYNTH_DIR)/pce.unlinked.v $(ECO_CELLS) -o $@
	cat $(ECO_SYNTH_DIR)/summary.txt

# database, extraction and timing of the changed DEF, for the hand-off and the own checks
$(ECO_FINAL)/pce.odb: $(ECO_FINAL)/pce.def flow/pce/eco_final.tcl flow/pce/setup.tcl flow/pce/views.tcl flow/lib/stage.tcl \
  flow/lib/modes.tcl $(wildcard $(PCE_CONSTRAINTS)/*.sdc $(PCE_CONSTRAINTS)/*.tcl)
	rm -f $@
	PCE_NETLIST=$(ECO_FINAL)/pce.v PCE_BUILD=$(ECO_BUILD) PCE_CONSTRAINTS=$(PCE_CONSTRAINTS) \
	  PCE_THREADS=$(ECO_LAYOUT_THREADS) $(LAYPNR) -threads $(ECO_LAYOUT_THREADS) -no_splash -exit \
	  -log $(ECO_FINAL)/final.log flow/pce/eco_final.tcl > /dev/null || { tail -20 $(ECO_FINAL)/final.log; exit 1; }
	@grep '^\(eco_final\|timing\)' $(ECO_FINAL)/final.log

$(ECO_FINAL)/pce.spef: $(ECO_FINAL)/pce.odb
	test -f $@
