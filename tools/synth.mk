# Synthesis and equivalence with gatesyn and eqcheck

PCE_BUILD ?= build/pce
PCE_NETLIST ?= $(PCE_BUILD)/synth/pce.v
PCE_DESIGN ?= design.json
SYNTH_DIR := $(PCE_BUILD)/synth
SYNTH_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# RTL files, defines and SRAMs of the part, from its design file
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PCE_DESIGN)")).get("$(1)") or []))')
PCE_RTL := $(call design_list,files)
SYNTH_DEFINES := $(call design_list,defines)
SYNTH_MACROS := $(call design_list,macros)
SYNTH_ENV := PCE_VARIANT=$(PCE_VARIANT) SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_MACROS="$(SYNTH_MACROS)"

# Slow corner views, standard cells first, from the one list that the layout reads too, with the SRAMs that
# the design file names.
SYNTH_VIEWS := flow/pce/views.tcl
SYNTH_LIBS := $(shell printf 'source %s\nset macro_masters {%s}\nputs [corner_liberty slow]\n' \
  $(SYNTH_VIEWS) '$(SYNTH_MACROS)' | tclsh)
EQ_COMMA := ,
EQ_LIBERTY := $(subst ' ','$(EQ_COMMA) ',$(patsubst %,'%',$(SYNTH_LIBS)))

.PHONY: synth synth-timing synth-repeat equivalence

synth: $(PCE_NETLIST)

# cell netlists of the black boxes, linked into the netlist under their instances' names
SYNTH_CELLS := rtl/cells/pce_revision$(if $(PCE_VARIANT),_$(PCE_VARIANT)).v
SYNTH_LINK := scripts/link_cells.py

# netlist, reports and the stages that guide eqcheck
STAMP_INPUTS_synth = tools/synth.tcl $(SYNTH_VIEWS) $(PCE_DESIGN) $(PCE_RTL) $(SYNTH_CONSTRAINTS) $(SYNTH_CELLS) $(SYNTH_LINK)

$(PCE_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_ENV) gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(PCE_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-04|Warning|ERROR)' $(SYNTH_DIR)/synth.log | grep -v 'SV-265' || true
	python3 $(SYNTH_LINK) $(SYNTH_DIR)/pce.unlinked.v $(SYNTH_CELLS) -o $@
	cat $(SYNTH_DIR)/summary.txt

# worst paths of the netlist in every mode, ideal clocks, slow corner
synth-timing: $(PCE_NETLIST)
	mkdir -p $(SYNTH_DIR)/timing
	for mode in WIDE PREC SHIFT CAPTURE; do \
	  $(SYNTH_ENV) PCE_NETLIST=$(PCE_NETLIST) PCE_MODE=$$mode laypnr -threads 4 -no_splash -exit \
	    -log $(SYNTH_DIR)/timing/$$mode.log tools/synth_timing.tcl > /dev/null || exit 1; \
	  grep '^timing' $(SYNTH_DIR)/timing/$$mode.log; \
	done

# a second synthesis of the same inputs must give the same netlist
synth-repeat: $(PCE_NETLIST)
	rm -rf $(SYNTH_DIR)/repeat
	$(SYNTH_ENV) gatesyn tools/synth.tcl $(SYNTH_DIR)/repeat $(PCE_RTL) > $(SYNTH_DIR)/repeat.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/repeat.log; exit 1; }
	python3 $(SYNTH_LINK) $(SYNTH_DIR)/repeat/pce.unlinked.v $(SYNTH_CELLS) -o $(SYNTH_DIR)/repeat/pce.v
	cmp $(PCE_NETLIST) $(SYNTH_DIR)/repeat/pce.v
	@echo "synthesis repeats: the netlists are equal"

# The netlist under test, its hints, and whether it holds scan chains.
EQ_NETLIST ?= $(PCE_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_SCAN ?= 0
EQ_DIR := $(PCE_BUILD)/eq
EQ_JOB := $(if $(filter 1,$(EQ_SCAN)),tools/eqcheck/pce_scan.yaml,tools/eqcheck/pce.yaml)
EQ_REMOVE := $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)

# The copy of the netlist loses the spare cells, which the RTL does not hold, and the nets that only they use.
# The script stops where a spare drives anything but another spare or a scan input.
EQ_COPY := python3 tools/eqcheck/remove_port.py --spares $(addprefix --liberty ,$(SYNTH_LIBS)) \
  $(if $(filter 1,$(EQ_SCAN)),--port scan_out)

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with inputs one below.
equivalence: $(EQ_NETLIST) $(PCE_RTL) $(EQ_JOB)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "equivalence: reference from the RTL"
	gatesyn ref --top pce $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -D ,$(SYNTH_DEFINES)) $(EQ_REMOVE) --threads 4 \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(PCE_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@echo "equivalence: $(EQ_NETLIST) with hints from $(EQ_HINTS)"
	$(EQ_COPY) $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	@echo "equivalence: black boxes of the stages replaced by their cells, as in the netlist"
	for stage in $(EQ_DIR)/in/stages/*.v; do \
	  python3 $(SYNTH_LINK) $$stage $(SYNTH_CELLS) -o $$stage >> $(EQ_DIR)/link.log || exit 1; \
	done
	golden_x=free; grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found && golden_x=dont_care; \
	  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd "$$(cd $(EQ_DIR) && pwd -P)" && eqcheck --config job.yaml
	@echo "equivalence: proved"
