# Views for chip integration, with laypnr, checked in the open static timer and KLayout

# The final layout's views at the grade that CHECK_PERIOD names, each grade in a folder of its own
# (handoff/120, handoff/144); HANDOFF_LAYOUT=build/eco gives a metal-only change's.
HANDOFF_LAYOUT ?= $(PCE_BUILD)
HANDOFF_DIR := $(HANDOFF_LAYOUT)/handoff/$(CHECK_GRADE)
HANDOFF_RUN := $(HANDOFF_DIR)/run
HANDOFF_FINAL := $(HANDOFF_LAYOUT)/final
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_SETUP := flow/pce/setup.tcl flow/pce/views.tcl flow/lib/stage.tcl
HANDOFF_ENV := PCE_NETLIST=$(HANDOFF_FINAL)/pce.v PCE_BUILD=$(HANDOFF_LAYOUT) PCE_CONSTRAINTS=$(PCE_CONSTRAINTS) \
  PCE_THREADS=$(HANDOFF_THREADS) PCE_HANDOFF=$(HANDOFF_DIR) PCE_WIDE_PERIOD=$(CHECK_PERIOD) PCE_VARIANT=$(PCE_VARIANT)
HANDOFF_LAYPNR := laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_PROJECT_SDC := $(wildcard $(PCE_CONSTRAINTS)/*.sdc $(PCE_CONSTRAINTS)/*.tcl)

# a laypnr log with a warning or an error fails the step, but for the messages named after it
define handoff_log_clean
	! grep -n '^\[\(WARNING\|ERROR\)' $(1) $(if $(2),| grep -v '$(2)')
endef

# standalone constraints of every mode at every corner
HANDOFF_MODE_wide := WIDE
HANDOFF_MODE_prec := PREC
HANDOFF_MODE_shift := SHIFT
HANDOFF_MODE_capture := CAPTURE
handoff_mode = $(HANDOFF_MODE_$(firstword $(subst _, ,$(1))))
handoff_corner = $(lastword $(subst _, ,$(1)))
HANDOFF_SDC_NAMES := $(foreach mode,wide prec shift capture,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_CONSTRAINTS := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/constraints/pce_$(name).sdc)

# timing views: WIDE and PREC at every corner, SHIFT at the slow corner
HANDOFF_LIB_NAMES := $(foreach mode,wide prec,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner))) shift_slow
HANDOFF_LIBS := $(foreach name,$(HANDOFF_LIB_NAMES),$(HANDOFF_DIR)/pce_$(name).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pce_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/pce.gds $(HANDOFF_DIR)/pce.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/pce.v \
  $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_DIR)/pce_pins.csv $(HANDOFF_DIR)/pce_scan_chains.txt \
  $(HANDOFF_DIR)/timing.txt

# how scan_en settles at the scan enable pins, at the slow and the fast corner: figures for the tester, no view
HANDOFF_SCAN_ENABLE := $(foreach corner,slow fast,$(HANDOFF_RUN)/scan_enable_$(corner).txt)

.PHONY: handoff

# one session at a time, within the four threads
.NOTPARALLEL: handoff

# check the abstract, the pins and the timing views' ports, then list every view
handoff: $(HANDOFF_VIEWS) $(HANDOFF_SCAN_ENABLE) scripts/pin_order.py scripts/handoff/check_abstract.py \
  scripts/handoff/manifest.py
	@echo "handoff: checking the abstract's obstructions, layers and outline against the GDS"
	$${PYTHON_EXE:-python3} scripts/handoff/check_abstract.py --self-test --lef $(HANDOFF_DIR)/pce.lef \
	  --gds $(HANDOFF_DIR)/pce.gds
	@echo "handoff: checking the abstract's pins and the timing views' ports"
	python3 scripts/pin_order.py --self-test --lef $(HANDOFF_DIR)/pce.lef --netlist $(HANDOFF_DIR)/pce.v \
	  $(addprefix --lib ,$(HANDOFF_LIBS))
	@echo "handoff: writing MANIFEST.txt"
	python3 scripts/handoff/manifest.py $(HANDOFF_DIR) $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))
	@cat $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_SCAN_ENABLE)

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

# one mode's standalone constraints at one corner, from the project's constraints and the helper
$(HANDOFF_CONSTRAINTS): $(HANDOFF_DIR)/constraints/pce_%.sdc: $(HANDOFF_FINAL)/pce.odb $(HANDOFF_SPEFS) \
  $(HANDOFF_PROJECT_SDC) flow/pce/handoff_constraints.tcl scripts/handoff/port_groups.tcl $(HANDOFF_SETUP)
	@echo "handoff: standalone constraints $*"
	@mkdir -p $(HANDOFF_RUN) $(@D)
	$(HANDOFF_ENV) PCE_MODE=$(call handoff_mode,$*) PCE_CORNER=$(call handoff_corner,$*) $(HANDOFF_LAYPNR) \
	  -log $(HANDOFF_RUN)/constraints_$(call handoff_mode,$*)_$(call handoff_corner,$*).log \
	  flow/pce/handoff_constraints.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(HANDOFF_RUN)/constraints_$(call handoff_mode,$*)_$(call handoff_corner,$*).log; exit 1; }
	$(call handoff_log_clean,$(HANDOFF_RUN)/constraints_$(call handoff_mode,$*)_$(call handoff_corner,$*).log)
	@grep '^handoff' $(HANDOFF_RUN)/constraints_$(call handoff_mode,$*)_$(call handoff_corner,$*).log
	! grep -n '^source\|SIGNOFF_HOME\|at_mean_arrival\|reference_pin' $@

# the same without port drivers, since the timing model would count the clock driver into every arc
$(HANDOFF_RUN)/view_constraints/pce_%.sdc: $(HANDOFF_DIR)/constraints/pce_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n set_driving_cell $@

# abstract
$(HANDOFF_DIR)/pce.lef: $(HANDOFF_FINAL)/pce.odb flow/pce/handoff.tcl $(HANDOFF_SETUP)
	@echo "handoff: abstract view"
	@mkdir -p $(HANDOFF_RUN)
	$(HANDOFF_ENV) $(HANDOFF_LAYPNR) -log $(HANDOFF_RUN)/abstract.log flow/pce/handoff.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_RUN)/abstract.log; exit 1; }
	$(call handoff_log_clean,$(HANDOFF_RUN)/abstract.log)

# One mode's timing view at one corner, in a session with that corner's libraries alone. laypnr warns that
# the model leaves out the exceptions with -to or -through (LPN-0006); the integration notes list them.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/pce_%.lib: $(HANDOFF_RUN)/view_constraints/pce_%.sdc $(HANDOFF_SPEFS) \
  $(HANDOFF_FINAL)/pce.odb flow/pce/handoff_timing.tcl $(HANDOFF_SETUP)
	@echo "handoff: timing view $*"
	$(HANDOFF_ENV) PCE_MODE=$(call handoff_mode,$*) PCE_CORNER=$(call handoff_corner,$*) \
	  PCE_VIEW_SDC=$< $(HANDOFF_LAYPNR) -log $(HANDOFF_RUN)/view_$*.log flow/pce/handoff_timing.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(HANDOFF_RUN)/view_$*.log; exit 1; }
	$(call handoff_log_clean,$(HANDOFF_RUN)/view_$*.log,LPN-0006)
	@grep '^handoff' $(HANDOFF_RUN)/view_$*.log

# scan chains for the tester, traced in the final database
$(HANDOFF_DIR)/pce_scan_chains.txt: $(HANDOFF_FINAL)/pce.odb $(HANDOFF_DIR)/constraints/pce_shift_slow.sdc \
  $(PCE_CONSTRAINTS)/pce_shift.sdc $(PCE_CONSTRAINTS)/pce_capture.sdc flow/pce/handoff_scan.tcl flow/lib/scan.tcl \
  $(HANDOFF_SETUP)
	@echo "handoff: scan chains"
	$(HANDOFF_ENV) $(HANDOFF_LAYPNR) -log $(HANDOFF_RUN)/scan.log flow/pce/handoff_scan.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(HANDOFF_RUN)/scan.log; exit 1; }
	$(call handoff_log_clean,$(HANDOFF_RUN)/scan.log)
	@grep '^handoff' $(HANDOFF_RUN)/scan.log

# pin order from the abstract, whose pins it checks against the netlist
$(HANDOFF_DIR)/pce_pins.csv: $(HANDOFF_DIR)/pce.lef $(HANDOFF_DIR)/pce.v scripts/pin_order.py
	@echo "handoff: pin order"
	python3 scripts/pin_order.py --lef $(HANDOFF_DIR)/pce.lef --netlist $(HANDOFF_DIR)/pce.v --csv $@

# every mode at the slow and the fast corner from the hand-off folder alone, in the open static timer
$(HANDOFF_DIR)/timing.txt: $(HANDOFF_DIR)/pce.v $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS) \
  scripts/handoff/check_timing.py scripts/handoff/time_handoff.tcl scripts/handoff/port_groups.tcl flow/pce/views.tcl
	@echo "handoff: timing the hand-off as the chip team reads it"
	python3 scripts/handoff/check_timing.py --self-test --handoff $(HANDOFF_DIR) --period $(CHECK_PERIOD) --table $@.new
	mv $@.new $@
	@cat $@

# scan_en's arrival at the scan enable pins and what it asks of the tester, from the hand-off folder alone
$(HANDOFF_SCAN_ENABLE): $(HANDOFF_RUN)/scan_enable_%.txt: $(HANDOFF_DIR)/pce.v $(HANDOFF_DIR)/pce_%.spef \
  $(HANDOFF_DIR)/constraints/pce_shift_%.sdc scripts/handoff/scan_enable.tcl flow/pce/views.tcl
	@echo "handoff: scan_en at the scan enable pins, $* corner"
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_SCAN_ENABLE=$@.new \
	  sta -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff/scan_enable.tcl > $(HANDOFF_RUN)/scan_enable_$*.log 2>&1 \
	  || { rm -f $@.new; tail -20 $(HANDOFF_RUN)/scan_enable_$*.log; exit 1; }
	mv $@.new $@
