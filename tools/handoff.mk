# Views for chip integration, with laypnr

HANDOFF_DIR := $(PCE_BUILD)/handoff
HANDOFF_RUN := $(HANDOFF_DIR)/run
HANDOFF_FINAL := $(PCE_BUILD)/final
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_SETUP := flow/pce/setup.tcl flow/lib/stage.tcl
HANDOFF_ENV := PCE_NETLIST=$(PCE_NETLIST) PCE_BUILD=$(PCE_BUILD) PCE_THREADS=$(HANDOFF_THREADS) \
  PCE_HANDOFF=$(HANDOFF_DIR)

# the mode files, and the shared files that they source from their own folder
HANDOFF_MODES := pce_wide.sdc pce_prec.sdc pce_shift.sdc pce_capture.sdc
HANDOFF_SHARED := $(sort $(shell sed -n 's/^source \[file join \$$constraints_dir \(.*\)\]$$/\1/p' \
  $(addprefix $(PCE_CONSTRAINTS)/,$(HANDOFF_MODES))))
HANDOFF_CONSTRAINTS := $(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_MODES) $(HANDOFF_SHARED))

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pce_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pce_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/pce.gds $(HANDOFF_DIR)/pce.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/pce.v \
  $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_DIR)/pce_pins.csv

.PHONY: handoff

# one session at a time, within the four threads
.NOTPARALLEL: handoff

# check every view, then list them with their sizes
handoff: $(HANDOFF_VIEWS) scripts/pin_order.py
	@echo "handoff: checking the abstract's pins and the timing views' ports"
	python3 scripts/pin_order.py --self-test --lef $(HANDOFF_DIR)/pce.lef --netlist $(HANDOFF_DIR)/pce.v \
	  $(addprefix --lib ,$(HANDOFF_LIBS))
	@echo "handoff: checking that no view is missing or empty"
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@echo "handoff: writing MANIFEST.txt"
	cd $(HANDOFF_DIR) && { printf '%-32s %12s\n' file bytes; \
	  find . -path ./run -prune -o -type f ! -name MANIFEST.txt -printf '%-32P %12s\n' | sort; } > MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# the final stage writes its netlist and extraction with its database
$(HANDOFF_FINAL)/pce.v $(HANDOFF_FINAL)/pce.spef: $(HANDOFF_FINAL)/pce.odb
	test -f $@

# layout and netlist as the final stage wrote them
$(HANDOFF_DIR)/pce.gds $(HANDOFF_DIR)/pce.v: $(HANDOFF_DIR)/%: $(HANDOFF_FINAL)/%
	@echo "handoff: copying $*"
	@mkdir -p $(@D)
	cp $< $@

# The kit gives one set of extraction rules. As in the sign-off, the slow corner takes 12% more
# capacitance than the final stage's extraction and the fast corner 12% less, by the SPEF's C_UNIT.
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typ := 1
HANDOFF_CAP_SCALE_fast := 0.88

$(HANDOFF_DIR)/pce_%.spef: $(HANDOFF_FINAL)/pce.spef
	@echo "handoff: parasitics of the $* corner, capacitance unit $(HANDOFF_CAP_SCALE_$*) pF"
	@mkdir -p $(@D)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_SCALE_$*) PF/' $< > $@
	head -20 $@ | grep -qFx '*C_UNIT $(HANDOFF_CAP_SCALE_$*) PF'

# each mode's SDC and the shared files
$(HANDOFF_CONSTRAINTS): $(HANDOFF_DIR)/constraints/%: $(PCE_CONSTRAINTS)/%
	@mkdir -p $(@D)
	cp $< $@

# WIDE without port drivers, since the timing model would count the clock driver into every arc
$(HANDOFF_RUN)/constraints/pce_wide.sdc: $(HANDOFF_CONSTRAINTS)
	@echo "handoff: constraints for the timing views, without driving cells"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(HANDOFF_CONSTRAINTS) $(@D)
	sed -i '/^set_driving_cell /d' $(@D)/*
	! grep -n set_driving_cell $(@D)/*

# abstract, and a read of each mode's constraints as handed off
$(HANDOFF_DIR)/pce.lef: $(HANDOFF_FINAL)/pce.odb $(HANDOFF_CONSTRAINTS) flow/pce/handoff.tcl $(HANDOFF_SETUP)
	@echo "handoff: abstract view"
	@mkdir -p $(HANDOFF_RUN)
	$(HANDOFF_ENV) PCE_CONSTRAINTS=$(PCE_CONSTRAINTS) laypnr -threads $(HANDOFF_THREADS) -no_splash -exit \
	  -log $(HANDOFF_RUN)/abstract.log flow/pce/handoff.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_RUN)/abstract.log; exit 1; }
	@grep '^handoff' $(HANDOFF_RUN)/abstract.log

# one corner's timing view, in a session with that corner's libraries alone
$(HANDOFF_DIR)/pce_%.lib: $(HANDOFF_DIR)/pce_%.spef $(HANDOFF_RUN)/constraints/pce_wide.sdc $(HANDOFF_FINAL)/pce.odb \
  flow/pce/handoff_timing.tcl $(HANDOFF_SETUP)
	@echo "handoff: timing view of the $* corner"
	$(HANDOFF_ENV) PCE_CONSTRAINTS=$(HANDOFF_RUN)/constraints PCE_CORNER=$* laypnr -threads $(HANDOFF_THREADS) \
	  -no_splash -exit -log $(HANDOFF_RUN)/$*.log flow/pce/handoff_timing.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_RUN)/$*.log; exit 1; }
	@grep '^handoff' $(HANDOFF_RUN)/$*.log

# pin order from the abstract, whose pins it checks against the netlist
$(HANDOFF_DIR)/pce_pins.csv: $(HANDOFF_DIR)/pce.lef $(HANDOFF_DIR)/pce.v scripts/pin_order.py
	@echo "handoff: pin order"
	python3 scripts/pin_order.py --lef $(HANDOFF_DIR)/pce.lef --netlist $(HANDOFF_DIR)/pce.v --csv $@
