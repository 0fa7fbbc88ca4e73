# pce

# Part: pce, or the long-delay derivative pce_long with PCE_VARIANT=long. Both build from the same sources.
# Each has its own design file and build folder, and pce_long's design file adds its define.
PCE_VARIANT ?=
ifeq ($(PCE_VARIANT),)
PCE_DESIGN := design.json
else ifeq ($(PCE_VARIANT),long)
PCE_DESIGN := design_long.json
PCE_WIDE_PERIOD ?= 8.333
else
$(error PCE_VARIANT is '$(PCE_VARIANT)', not empty for pce or long for pce_long)
endif
# the part reaches every script that a rule runs, which picks its SRAM views by it
export PCE_VARIANT
PCE_BUILD := build/pce$(if $(PCE_VARIANT),_$(PCE_VARIANT))
PCE_NETLIST := $(PCE_BUILD)/synth/pce.v
PCE_CONSTRAINTS := constraints

# signoff's folder, which holds the SDC helper
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)
export SIGNOFF_HOME

.DEFAULT_GOAL := place

# a stage that fails leaves no database that make would take for finished
.DELETE_ON_ERROR:

# Speed grade: clk_wide's period, which the constraints take from PCE_WIDE_PERIOD, 8.333 ns at the 120 MHz
# grade and 6.944 ns at the 144 MHz grade. One layout serves both grades, so it is built once under the
# 144 MHz constraints, the tighter in every budget, and each grade's sign-off reads the same final files.
# The build folder's grade file holds the period, so that synthesis and every layout stage that reads the
# constraints run again if it changes.
PCE_WIDE_PERIOD ?= 6.944
export PCE_WIDE_PERIOD

# pce_long is offered at the 120 MHz grade alone
ifeq ($(PCE_VARIANT),long)
ifneq ($(PCE_WIDE_PERIOD),8.333)
$(error pce_long is built at the 120 MHz grade alone, PCE_WIDE_PERIOD 8.333, not $(PCE_WIDE_PERIOD))
endif
endif

PCE_GRADE_FILE := $(PCE_BUILD)/grade.txt

$(PCE_GRADE_FILE): FORCE
	@mkdir -p $(@D)
	@echo "clk_wide period_ns $(PCE_WIDE_PERIOD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Content stamps. A stage depends on the stamp of its inputs, which is rewritten
# only when their content changes, so an edited file runs the stage again and a
# touched one does not.
STAMPS := $(PCE_BUILD)/stamps

.PHONY: FORCE
$(STAMPS)/%.sha: FORCE | $(PCE_GRADE_FILE)
	@mkdir -p $(STAMPS)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a metal-only change of a final layout, in a build folder of its own (see the change rules below)
ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FINAL := $(ECO_BUILD)/final
ECO_CHANGE ?=

# Grade of the project's own checks that depend on clk_wide: the switching record, the drive check, the
# clock-switch check and the hand-off. It is a parameter of each check, never of the layout, which is built
# once and judged at both grades; each grade writes into folders and records of its own.
CHECK_PERIOD ?= 8.333
CHECK_GRADE_8.333 := 120
CHECK_GRADE_6.944 := 144
CHECK_GRADE := $(CHECK_GRADE_$(CHECK_PERIOD))
ifeq ($(CHECK_GRADE),)
$(error CHECK_PERIOD is '$(CHECK_PERIOD)', not one of the grades' periods 8.333 and 6.944 ns)
endif
CHECK_PERIODS := 8.333 6.944

# pce_long's own checks run at its one grade
ifeq ($(PCE_VARIANT),long)
CHECK_PERIODS := 8.333
ifneq ($(CHECK_PERIOD),8.333)
$(error pce_long is checked at the 120 MHz grade alone, CHECK_PERIOD 8.333, not $(CHECK_PERIOD))
endif
endif

include $(wildcard tools/*.mk)

# the grade file joins the constraints among the inputs of synthesis and of the layout stages
SYNTH_CONSTRAINTS += $(PCE_GRADE_FILE)
SDC_FILES += $(PCE_GRADE_FILE)

# layout stages, each restarting from the one before it
.PHONY: floorplan scan place clock groute route final layout-ci early picture placed-picture congestion-map hold-paths \
  clocks-per-mode gating-slack entry-compare layout-clean

floorplan: $(PCE_BUILD)/floorplan/pce.odb
scan: $(PCE_BUILD)/scan/pce.odb
place: $(PCE_BUILD)/place/pce.odb
clock: $(PCE_BUILD)/clock/pce.odb
groute: $(PCE_BUILD)/groute/pce.odb
route: $(PCE_BUILD)/route/pce.odb
final: $(PCE_BUILD)/final/pce.gds

# the routed DEF merged with the cells' and SRAMs' layouts
$(PCE_BUILD)/final/pce.gds: $(PCE_BUILD)/final/pce.def flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd top=pce \
	  $(if $(PCE_VARIANT),-rd macros="$(SYNTH_MACROS)")

# the final stage writes its netlist and extraction with its database
$(PCE_BUILD)/final/pce.v $(PCE_BUILD)/final/pce.spef: $(PCE_BUILD)/final/pce.odb
	test -f $@

# checks of the floorplan and constraints through the first global placement, for CI
layout-ci: $(PCE_BUILD)/check/check.rpt
	python3 scripts/check_floorplan.py --stage scan --self-test

# constraints and taps of the placed design, judged by signoff
early: $(PCE_BUILD)/place/pce.def
	signoff run signoff/pce.toml --early $(PCE_BUILD)/place/pce.def --out $(PCE_BUILD)/early

# Pictures of the placed and the routed design; PICTURE_LAYOUT=build/eco draws a metal-only change's
# layout instead, and then one of the change itself. make placed-picture draws the placement alone, into
# PLACED_PICTURE if that names another file.
PICTURE_LAYOUT ?= $(PCE_BUILD)
PLACED_PICTURE ?= doc/pce$(if $(PCE_VARIANT),_$(PCE_VARIANT))_placed.png
ROUTED_PICTURE ?= doc/pce$(if $(PCE_VARIANT),_$(PCE_VARIANT))_routed.png
picture: $(PLACED_PICTURE) $(ROUTED_PICTURE) $(if $(filter $(ECO_BUILD),$(PICTURE_LAYOUT)),doc/pce_change.png)
placed-picture: $(PLACED_PICTURE)

$(PLACED_PICTURE): $(PCE_BUILD)/place/pce.def scripts/draw_layout.tcl
	QT_QPA_PLATFORM=offscreen PCE_BUILD=$(PCE_BUILD) PCE_STAGE=place PCE_PICTURE=$@ \
	  openroad -no_splash -exit scripts/draw_layout.tcl

$(ROUTED_PICTURE): $(PICTURE_LAYOUT)/final/pce.def scripts/draw_layout.tcl
	QT_QPA_PLATFORM=offscreen PCE_BUILD=$(PICTURE_LAYOUT) PCE_STAGE=final PCE_PICTURE=$@ \
	  openroad -no_splash -exit scripts/draw_layout.tcl

# The highlight needs the viewer's own session, which -gui opens off screen. That session ends with exit
# code 0 even where the script stops with 1, so the rule reads the script's own lines.
doc/pce_change.png: $(ECO_FINAL)/pce.def scripts/draw_change.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen ECO_DIR=$(ECO_FINAL) PCE_PICTURE=$@ openroad -no_splash -gui -threads 4 \
	  scripts/draw_change.tcl > $(ECO_FINAL)/draw_change.log 2>&1
	grep '^draw_change' $(ECO_FINAL)/draw_change.log
	grep -q '^draw_change: wrote' $(ECO_FINAL)/draw_change.log

# The 144 MHz grade's trial (runs/trial_2_1.rst) in build/fast: the layout through the global-route stage at
# that grade, the stage's setup paths by class at both grades, its congestion map, the early sign-off of the
# placed design at that grade, and the picture of the placement.
GRADE_BUILD := build/fast
GRADE_PICTURE := doc/pce_trial_2_1_placed.png
.PHONY: grade-trial
grade-trial:
	$(MAKE) --no-print-directory grade-timing congestion-map placed-picture PCE_BUILD=$(GRADE_BUILD) \
	  PCE_WIDE_PERIOD=6.944 CONGESTION_STAGE=groute PLACED_PICTURE=$(GRADE_PICTURE)
	signoff run signoff/pce_fast.toml --early $(GRADE_BUILD)/place/pce.def --out $(GRADE_BUILD)_early -j 4

# The global router's overflowing gcell edges over the placed layout, after the route stage or
# CONGESTION_STAGE=groute. The report is the one that the stage's last global route wrote, which can list
# edges that its last rounds cleared; where the router wrote none, the map shows no edge. CONGESTION_PICTURE
# names another file for the map, such as one under doc/.
CONGESTION_STAGE ?= route
CONGESTION_PICTURE ?= $(PCE_BUILD)/$(CONGESTION_STAGE)/congestion.png
congestion-map: $(PCE_BUILD)/$(CONGESTION_STAGE)/pce.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(PCE_BUILD)/clock/pce.def \
	  $(addprefix --lef ,$(shell tclsh flow/pce/views.tcl lef)) \
	  $(if $(wildcard $(PCE_BUILD)/$(CONGESTION_STAGE)/congestion.rpt),--congestion $(PCE_BUILD)/$(CONGESTION_STAGE)/congestion.rpt) \
	  --out $(CONGESTION_PICTURE)

# register pins that several clocks reach, in every mode, one mode a session, on the synthesized and the
# final netlist; each must be 0
CLOCKS_NETLISTS ?= $(PCE_NETLIST) $(PCE_BUILD)/final/pce.v
CLOCKS_DIR ?= $(PCE_BUILD)/clocks
clocks-per-mode: $(CLOCKS_NETLISTS) scripts/timing/clocks_per_mode.tcl
	mkdir -p $(CLOCKS_DIR)
	set -e; for netlist in $(CLOCKS_NETLISTS); do \
	  stage=$$(basename $$(dirname $$netlist)); \
	  for mode in WIDE PREC SHIFT CAPTURE; do \
	    CLOCKS_NETLIST=$$netlist CLOCKS_MODE=$$mode CLOCKS_OUT=$(CLOCKS_DIR)/$$stage.$$mode.txt \
	      sta -no_splash -exit scripts/timing/clocks_per_mode.tcl > $(CLOCKS_DIR)/$$stage.$$mode.log 2>&1 \
	      || { tail -3 $(CLOCKS_DIR)/$$stage.$$mode.log; exit 1; }; \
	    tail -1 $(CLOCKS_DIR)/$$stage.$$mode.txt | sed "s/^/$$stage /"; \
	  done; \
	done

# worst setup and hold at every clock gate's enable, WIDE and PREC at the slow corner, on the final
# netlist and the sign-off's slow extraction, at the grade of CHECK_PERIOD (gating/120, gating/144)
# (GATING_LAYOUT names another layout folder, such as the change's, with its sign-off in GATING_SIGNOFF)
GATING_LAYOUT ?= $(PCE_BUILD)
GATING_SIGNOFF ?= build/signoff/pce$(if $(PCE_VARIANT),_$(PCE_VARIANT))
GATING_DIR := $(GATING_LAYOUT)/gating/$(CHECK_GRADE)
gating-slack: $(GATING_LAYOUT)/final/pce.v scripts/timing/gating_slack.tcl
	mkdir -p $(GATING_DIR)
	set -e; for mode in WIDE PREC; do \
	  PCE_WIDE_PERIOD=$(CHECK_PERIOD) GATING_NETLIST=$(GATING_LAYOUT)/final/pce.v \
	    GATING_SPEF=$(GATING_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    GATING_MODE=$$mode GATING_CORNER=slow GATING_OUT=$(GATING_DIR)/$$mode.txt \
	    sta -no_splash -exit scripts/timing/gating_slack.tcl > $(GATING_DIR)/$$mode.log 2>&1 \
	    || { tail -3 $(GATING_DIR)/$$mode.log; exit 1; }; \
	  echo "$(CHECK_GRADE) MHz: $$(tail -1 $(GATING_DIR)/$$mode.txt)"; \
	done

# the clock entry's cells, placements and own wires against another layout's, such as release 1.1's
# final DEF (ENTRY_REFERENCE, built from its commit); ENTRY_LAYOUT names a layout other than the final one,
# such as a metal-only change's
ENTRY_LAYOUT ?= $(PCE_BUILD)/final/pce.def
entry-compare: $(ENTRY_LAYOUT) scripts/layout/entry_compare.py
	test -n "$(ENTRY_REFERENCE)"
	python3 scripts/layout/entry_compare.py $(ENTRY_REFERENCE) $(ENTRY_LAYOUT)

# the 20 worst hold paths of each mode by class, on the sign-off's fast-corner extraction
HOLD_SIGNOFF ?= build/signoff/pce
hold-paths: $(PCE_BUILD)/final/pce.def scripts/timing/hold_paths.tcl
	mkdir -p $(PCE_BUILD)/hold
	for mode in WIDE PREC SHIFT CAPTURE; do \
	  HOLD_MODE=$$mode HOLD_DEF=$(PCE_BUILD)/final/pce.def HOLD_OUT=$(PCE_BUILD)/hold \
	  HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  openroad -no_splash -exit -threads 4 -log $(PCE_BUILD)/hold/$$mode.log scripts/timing/hold_paths.tcl \
	    > /dev/null || exit 1; \
	done
	cat $(PCE_BUILD)/hold/*.hold_classes.txt

layout-clean:
	rm -rf $(PCE_BUILD)/floorplan $(PCE_BUILD)/scan $(PCE_BUILD)/place $(PCE_BUILD)/clock \
	  $(PCE_BUILD)/groute $(PCE_BUILD)/grade $(PCE_BUILD)/route $(PCE_BUILD)/final $(PCE_BUILD)/check $(PCE_BUILD)/early

# Rebuild the final layout of a release commit from its own files into a folder of its own, with the
# thread counts that the commit pins, and write the hashes of its DEF and GDS. With BASE_HASHES (a
# release's recorded hashes) the rule fails unless the rebuilt base is the recorded one, so that a later
# metal-only change starts from the layout that was taped out.
BASE_COMMIT ?=
BASE_DIR ?= build/base
BASE_HASHES ?=

# a commit's files in FOLDER/source, the make goal run there, and the hashes of the DEF and GDS of the
# layout folder that it writes: $(call rebuild_commit,COMMIT,FOLDER,GOAL,LAYOUT,HASHES)
define rebuild_commit
	test -n "$(1)"
	git cat-file -e $(1)^{commit} || { echo "rebuild: commit $(1) is not in this clone"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/source
	git archive $(1) | tar -x -C $(2)/source
	$(MAKE) -C $(2)/source $(3) PCE_BUILD=build/pce > $(2)/rebuild.log 2>&1 || { tail -20 $(2)/rebuild.log; exit 1; }
	cd $(2)/source/$(4) && sha256sum pce.def pce.gds > $(abspath $(2))/$(5)
	cat $(2)/$(5)
endef

.PHONY: rebuild-base rebuild-release rebuild-1.3 rebuild-1.4 rebuild-2.0 rebuild-2.1
rebuild-base:
	$(call rebuild_commit,$(BASE_COMMIT),$(BASE_DIR),final,build/pce/final,base.sha256)
	$(if $(BASE_HASHES),cmp $(BASE_HASHES) $(BASE_DIR)/base.sha256 && echo "rebuild-base: equal to $(BASE_HASHES)")

# Rebuild a release commit of a metal-only change from its own files, from synthesis through the base's
# hash check to the changed layout, and write the hashes of the changed DEF and GDS. With RELEASE_HASHES
# (another build's hashes) the rule fails unless they are equal.
RELEASE_COMMIT ?=
RELEASE_DIR ?= build/release
RELEASE_HASHES ?=

rebuild-release:
	$(call rebuild_commit,$(RELEASE_COMMIT),$(RELEASE_DIR),eco-layout,build/eco/final,release.sha256)
	grep '^eco-base' $(RELEASE_DIR)/rebuild.log
	$(if $(RELEASE_HASHES),cmp $(RELEASE_HASHES) $(RELEASE_DIR)/release.sha256 && echo "rebuild-release: equal to $(RELEASE_HASHES)")

# Releases 1.3, 1.4, 2.0 and 2.1 from their commits, each in a folder of its own, against their recorded hashes
rebuild-1.3:
	$(MAKE) --no-print-directory rebuild-base BASE_COMMIT=025e766 BASE_DIR=build/rebuild_1_3 BASE_HASHES=runs/base_1_3.sha256

rebuild-1.4:
	$(MAKE) --no-print-directory rebuild-release RELEASE_COMMIT=d126adf RELEASE_DIR=build/rebuild_1_4 \
	  RELEASE_HASHES=runs/release_1_4.sha256

rebuild-2.0:
	$(MAKE) --no-print-directory rebuild-base BASE_COMMIT=efab718 BASE_DIR=build/rebuild_2_0 BASE_HASHES=runs/release_2_0.sha256

rebuild-2.1:
	$(MAKE) --no-print-directory rebuild-base BASE_COMMIT=8fd32db BASE_DIR=build/rebuild_2_1 BASE_HASHES=runs/release_2_1.sha256

# A metal-only change of the final layout. The base's sources stay as they are, and the change's RTL, model
# and bench patches go into a copy: ECO_PATCH_ORDER names them in the order that they apply, ECO_CHANGE the
# change file, ECO_CONFIG its sign-off configuration, and ECO_BASE_HASHES the recorded hashes that the base
# must equal (left empty for a trial on this tree's own base).
ECO_BASE_HASHES ?=
ECO_PATCH_ORDER ?=
ECO_CONFIG ?=
ECO_COPIED = $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*') \
  design.json doc/specification.rst

.PHONY: eco-base eco-source eco-reference eco-layout eco-nets

eco-base: $(ECO_BUILD)/base/pce.def
eco-source: $(ECO_BUILD)/design.json
eco-reference: $(ECO_BUILD)/reference/pce.v
eco-layout: $(ECO_FINAL)/pce.gds $(ECO_FINAL)/pce.odb

# Check the base's hashes on every run, and copy it only when it differs from the copy.
$(ECO_BUILD)/base/pce.def: $(PCE_BUILD)/final/pce.def $(PCE_BUILD)/final/pce.gds FORCE
	@mkdir -p $(@D)
	cd $(PCE_BUILD)/final && sha256sum pce.def pce.gds > $(abspath $(@D))/base.sha256
	@if [ -n "$(ECO_BASE_HASHES)" ]; then \
	  cmp -s $(ECO_BASE_HASHES) $(@D)/base.sha256 \
	    || { echo "eco-base: the base differs from $(ECO_BASE_HASHES)"; diff $(ECO_BASE_HASHES) $(@D)/base.sha256; exit 1; }; \
	  echo "eco-base: pce.def and pce.gds equal to $(ECO_BASE_HASHES)"; \
	else \
	  echo "eco-base: no recorded hashes named, the base is this tree's own build"; \
	fi
	@cmp -s $(PCE_BUILD)/final/pce.gds $(@D)/pce.gds || cp $(PCE_BUILD)/final/pce.gds $(@D)/pce.gds
	@cmp -s $(PCE_BUILD)/final/pce.def $@ || cp $(PCE_BUILD)/final/pce.def $@

# copy, patches in their order, vectors from the patched model, and a design description that names the
# copy's files from the root
STAMP_INPUTS_eco_source = $(ECO_PATCH_ORDER) $(ECO_COPIED) scripts/eco/design.py

$(ECO_BUILD)/design.json: $(STAMPS)/eco_source.sha
	@test -n "$(ECO_PATCH_ORDER)" || { echo "eco-source: ECO_PATCH_ORDER names no patch"; exit 1; }
	rm -rf $@ $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c $(ECO_COPIED) | tar -x -C $(ECO_SOURCE)
	@set -e; for patch in $(ECO_PATCH_ORDER); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO_SOURCE)/model/vectors.py
	python3 $(ECO_SOURCE)/tests/gating/vectors.py
	python3 scripts/eco/design.py --source $(ECO_SOURCE) --out $@

# the metal-only stage on the checked copy of the base
ECO_STAGE := flow/pce/metal_eco.tcl flow/pce/metal_eco_check.tcl tools/metal_eco_hooks.tcl scripts/layout/metal_eco.py \
  flow/lib/merge_gds.py
STAMP_INPUTS_eco_change = $(ECO_CHANGE) $(ECO_STAGE) $(ECO_BUILD)/base/base.sha256
$(STAMPS)/eco_change.sha: $(ECO_BUILD)/base/pce.def

$(ECO_FINAL)/pce.def: $(ECO_BUILD)/base/pce.def $(STAMPS)/eco_change.sha
	@test -n "$(ECO_CHANGE)" || { echo "eco-layout: ECO_CHANGE names no change file"; exit 1; }
	rm -f $@
	$(MAKE) --no-print-directory metal-eco ECO_BASE=$(ECO_BUILD)/base ECO_CHANGE=$(ECO_CHANGE) ECO_OUT=$(ECO_FINAL)

$(ECO_FINAL)/pce.v $(ECO_FINAL)/pce.gds: $(ECO_FINAL)/pce.def
	test -f $@

# the sign-off's bound on rerouted nets against the nets that the change file names
eco-nets: $(ECO_CHANGE) $(ECO_CONFIG) scripts/eco/change_nets.py
	python3 scripts/eco/change_nets.py --self-test --change $(ECO_CHANGE) --config $(ECO_CONFIG)

# model and vectors
.PHONY: vectors model-test ci signoff handoff grade-design

# the 144 MHz grade's design description, from design.json
grade-design:
	python3 scripts/grade/fast_design.py

vectors:
	python3 model/vectors.py
	python3 tests/gating/vectors.py
	python3 tests/cases/fast/vectors.py
	python3 tests/cases/long/vectors.py
	python3 tests/cases/long/gating/vectors.py
	python3 tests/cases/nominal/vectors.py
	python3 tests/cases/range/vectors.py

model-test:
	python3 -m pytest -q tests/model
	python3 model/vectors.py --check
	python3 tests/gating/vectors.py --check
	python3 tests/cases/fast/vectors.py --check
	python3 tests/cases/long/vectors.py --check
	python3 tests/cases/long/gating/vectors.py --check
	python3 tests/cases/nominal/vectors.py --check
	python3 tests/cases/range/vectors.py --check
	$(MAKE) --no-print-directory long-compare

# checks of every landing: the function group, the bench and every other run at the 144 MHz grade (coverage runs
# the extra runs), pce_long's bench, clock gate runs and coverage, the count's proof, the phase unit's reset
# check, the resets from random start states, the bench against releases 1.3, 1.4 and 2.0, the flow through the
# first global placement with the floorplan check of each part, equivalence of pce's netlist and the early sign-off
CI_CORES ?= 8

ci: model-test
	python3 scripts/grade/fast_design.py --check
	signoff run signoff/pce.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(CI_CORES)
	signoff run signoff/pce_fast.toml --only design,bench,coverage --out build/ci/fast -j $(CI_CORES)
	signoff run signoff/pce_long.toml --only design,bench,coverage --out build/ci/long -j $(CI_CORES)
	$(MAKE) spacing-proof
	$(MAKE) reset-check
	$(MAKE) power-up-check
	$(MAKE) bench-compare
	$(MAKE) layout-ci
	$(MAKE) layout-ci PCE_VARIANT=long PCE_WIDE_PERIOD=8.333
	$(MAKE) equivalence EQ_NETLIST=$(PCE_BUILD)/scan/pce.v EQ_SCAN=1
	signoff run signoff/pce.toml --early $(PCE_BUILD)/scan/pce.def --out build/ci/early -j $(CI_CORES)

# supply feed points of the static drop, from the final layout
$(PCE_BUILD)/final/pce_power.toml: $(PCE_BUILD)/final/pce.def scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@

# Full sign-off of the part's final layout at each of its grades, then the project's own checks and the
# clock-switch check at each grade: pce at both grades on its one layout, pce_long (PCE_VARIANT=long) at
# 120 MHz. Each grade's configuration sets clk_wide's period in every mode itself.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES := $(if $(PCE_VARIANT),pce_$(PCE_VARIANT),pce pce_fast)
SIGNOFF_POWER := signoff/pce$(if $(PCE_VARIANT),_$(PCE_VARIANT))_power.toml

signoff: $(PCE_BUILD)/final/pce.gds $(PCE_BUILD)/final/pce_power.toml
	mkdir -p build/signoff
	status=0; \
	cmp $(PCE_BUILD)/final/pce_power.toml $(SIGNOFF_POWER) || status=1; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "signoff: $$grade, log in build/signoff/$$grade.log"; \
	  signoff run signoff/$$grade.toml -j $(SIGNOFF_CORES) --out build/signoff/$$grade $(SIGNOFF_FLAGS) \
	    > build/signoff/$$grade.log 2>&1 || status=1; \
	  tail -3 build/signoff/$$grade.log; \
	done; \
	for period in $(CHECK_PERIODS); do \
	  $(MAKE) own-checks CHECK_PERIOD=$$period HANDOFF_LAYOUT=$(PCE_BUILD) OWN_LAYOUT=$(PCE_BUILD) || status=1; \
	  python3 tests/clock/run_clock_check.py --period $$period --design $(PCE_DESIGN) $(PCE_BUILD)/final/pce.v \
	    || status=1; \
	done; \
	exit $$status

# pce_long's layout and sign-off from a clean clone, in one target
.PHONY: signoff-long
signoff-long:
	$(MAKE) signoff PCE_VARIANT=long PCE_WIDE_PERIOD=8.333

# Proof of the spacing count's next state in the capture unit, from every present count.
# PROOF_FAULT=1 proves a copy with tests/spacing/bad_count.patch applied, on which the proof must fail.
PROOF_DIR := build/spacing_proof
PROOF_FAULT ?=
PROOF_FILES := rtl/pce_pkg.sv rtl/pce_capture.sv tests/spacing/spacing_count_proof.sv tests/spacing/spacing_count_proof.sby

.PHONY: spacing-proof
spacing-proof: $(PROOF_FILES) tests/spacing/bad_count.patch
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	cp $(PROOF_FILES) $(PROOF_DIR)/
	$(if $(PROOF_FAULT),patch -s -p2 -d $(PROOF_DIR) --batch --fuzz=0 < tests/spacing/bad_count.patch \
	  || { echo "spacing-proof: bad_count.patch does not apply"; exit 1; })
	cd $(PROOF_DIR) && sby -f spacing_count_proof.sby > sby.log 2>&1 || { grep -h 'Assert failed\|DONE\|ERROR' sby.log; exit 1; }
	grep -h 'Reached cover\|DONE' $(PROOF_DIR)/sby.log | sed 's/.*\] //'
	test $$(grep -c 'Reached cover statement' $(PROOF_DIR)/sby.log) -eq 5
	@echo "spacing-proof: the count's next state holds from every present count, five cases reached"

# Core resets in the middle of the phase unit's divider runs and table requests, on the RTL and on each lost
# reset of tests/reset/faults.toml, which must fail, at both grades' clk_wide periods. RESET_FLAGS=--four-state
# runs them in the four-state simulator.
RESET_FLAGS ?=
.PHONY: reset-check
reset-check: tests/reset/run_reset_check.py tests/reset/pce_reset_tb.sv tests/reset/faults.toml
	set -e; for period in $(CHECK_PERIODS); do \
	  echo "reset-check: clk_wide at $$period ns"; \
	  python3 tests/reset/run_reset_check.py --period $$period $(RESET_FLAGS); \
	  python3 tests/reset/run_reset_check.py --faults --period $$period $(RESET_FLAGS); \
	done

# Both resets held from random start states of the whole design, at each grade's clk_wide period. No assertion may
# fail after the release, and every bad input of tests/power_up/faults.toml must fail.
.PHONY: power-up-check
power-up-check: tests/power_up/run_power_up_check.py tests/power_up/pce_power_up_tb.sv tests/power_up/faults.toml
	set -e; for period in $(CHECK_PERIODS); do \
	  echo "power-up-check: clk_wide at $$period ns"; \
	  python3 tests/power_up/run_power_up_check.py --period $$period --design $(PCE_DESIGN); \
	  python3 tests/power_up/run_power_up_check.py --faults --period $$period --design $(PCE_DESIGN); \
	done

# The bench's vectors against release 1.3's, release 1.4's and release 2.0's. Release 1.4's vectors were never
# committed, so its commit is extracted and its own rule for the patched copy writes them. Every run of
# release 2.0 must stand unchanged, stimulus and expected words alike, but for the ID words (0x50434510 there).
# COMPARE_FAULT=1 flips one stimulus word of the limits run as the 1.3 and 1.4 comparison reads it, and
# COMPARE_FAULT=2.0 one expected word of the WIDE workload as the 2.0 comparison reads it; each must fail.
COMPARE_DIR := build/bench_compare
COMPARE_BASE ?= 025e766
COMPARE_CHANGE ?= d126adf
COMPARE_2_0 ?= efab718
COMPARE_FAULT ?=
COMPARE_PATCHED := $(COMPARE_DIR)/change/build/eco/source
COMPARE_SAME := python3 scripts/bench/compare_releases.py --same 2.0 --ids 0x50434510 0 $(shell python3 -c \
  'import sys; sys.path.insert(0, "model"); import pce_model; print(hex(pce_model.BLOCK_ID))')

.PHONY: bench-compare
bench-compare: scripts/bench/compare_releases.py
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)/base $(COMPARE_DIR)/change
	git archive -o $(COMPARE_DIR)/base.tar $(COMPARE_BASE) tb/vectors tests/gating/vectors
	git archive -o $(COMPARE_DIR)/change.tar $(COMPARE_CHANGE)
	tar -xf $(COMPARE_DIR)/base.tar -C $(COMPARE_DIR)/base
	tar -xf $(COMPARE_DIR)/change.tar -C $(COMPARE_DIR)/change
	diff -r -q $(COMPARE_DIR)/base/tb/vectors $(COMPARE_DIR)/change/tb/vectors
	diff -r -q $(COMPARE_DIR)/base/tests/gating/vectors $(COMPARE_DIR)/change/tests/gating/vectors
	$(MAKE) -C $(COMPARE_DIR)/change eco-source > $(COMPARE_DIR)/patched.log 2>&1 \
	  || { tail -20 $(COMPARE_DIR)/patched.log; exit 1; }
	python3 scripts/bench/compare_releases.py $(COMPARE_DIR)/base/tb/vectors $(COMPARE_PATCHED)/tb/vectors tb/vectors \
	  $(if $(filter 1,$(COMPARE_FAULT)),--flip limits.stim)
	python3 scripts/bench/compare_releases.py $(COMPARE_DIR)/base/tests/gating/vectors \
	  $(COMPARE_PATCHED)/tests/gating/vectors tests/gating/vectors
	python3 scripts/bench/compare_releases.py --find tests/gating/vectors tb/vectors
	mkdir -p $(COMPARE_DIR)/release_2_0
	git archive $(COMPARE_2_0) tb/vectors tests/gating/vectors | tar -x -C $(COMPARE_DIR)/release_2_0
	$(COMPARE_SAME) $(COMPARE_DIR)/release_2_0/tb/vectors tb/vectors $(if $(filter 2.0,$(COMPARE_FAULT)),--flip workload_wide.expect)
	$(COMPARE_SAME) $(COMPARE_DIR)/release_2_0/tests/gating/vectors tests/gating/vectors

# pce_long's runs and clock gate runs against pce's. Every stimulus and expected word must be equal but for the ID
# words, DELAY read-backs that gain bit 9 in the config and reset_handshake runs, the limits run's clamp, and the
# steps that pce_long adds at the end of the runs in LONG_APPENDED. LONG_FAULT=RUN.SUFFIX[:WORD] flips one word
# of a pce_long run as read, by default the last but one that pce's file has, and the comparison must then fail.
LONG_APPENDED := config resets_core resets_fabric
LONG_FAULT ?=

.PHONY: long-compare
long-compare: scripts/bench/compare_long.py scripts/bench/compare_releases.py
	python3 scripts/bench/compare_long.py tb/vectors tests/cases/long $(if $(LONG_APPENDED),--appended $(LONG_APPENDED)) \
	  $(if $(LONG_FAULT),--flip $(LONG_FAULT))
	python3 scripts/bench/compare_long.py tests/gating/vectors tests/cases/long/gating

# The change's GDS against the base's, layer by layer: the layers that differ are the change's masks,
# and any layer outside Metal1 to Metal5 and Via1 to Via4 that differs fails. masks-fault plants a
# square of Activ in a copy of the changed GDS, on which the comparison must fail.
MASKS_BASE ?= $(PCE_BUILD)/final/pce.gds
MASKS_CHANGED ?= build/eco/final/pce.gds
MASKS_OUT ?= build/eco/masks

.PHONY: masks masks-fault
masks: scripts/layout/compare_masks.py
	mkdir -p $(MASKS_OUT)
	python3 scripts/layout/compare_masks.py $(MASKS_BASE) $(MASKS_CHANGED) --report $(MASKS_OUT)/masks.txt | tail -2

masks-fault: scripts/layout/compare_masks.py
	mkdir -p $(MASKS_OUT)
	python3 scripts/layout/compare_masks.py $(MASKS_BASE) $(MASKS_CHANGED) --plant Activ --out $(MASKS_OUT)/planted.gds
	if python3 scripts/layout/compare_masks.py $(MASKS_BASE) $(MASKS_OUT)/planted.gds \
	  --report $(MASKS_OUT)/planted.txt > $(MASKS_OUT)/planted.log; then \
	  echo "masks-fault: the planted Activ square was not found"; exit 1; fi
	grep -q 'FAIL.*Activ.drawing' $(MASKS_OUT)/planted.txt
	tail -1 $(MASKS_OUT)/planted.txt
	@echo "masks-fault: the comparison fails on the planted square, as it must"

# Capacity of the spares for a 16-bit clear of each listed register, on CAPACITY_LAYOUT. make spare-registers
# writes the list from that layout by the chooser's rule, and spare-capacity fails where a register's clear
# cannot find every cell within 100 um of the flop it serves. CAPACITY_REGISTERS=scripts/layout/capacity_targets.toml
# takes the layout's own target registers instead.
CAPACITY_LAYOUT ?= $(PCE_BUILD)/final
CAPACITY_REGISTERS ?= scripts/layout/capacity_registers.toml
CAPACITY_DIR ?= build/capacity
SPARE_LEF = $(filter %_stdcell.lef,$(shell tclsh flow/pce/views.tcl lef))

.PHONY: spare-registers spare-capacity
spare-registers: $(CAPACITY_LAYOUT)/pce.def scripts/layout/choose_spares.py
	python3 scripts/layout/choose_spares.py pick --base $< --lef $(SPARE_LEF) --out $(CAPACITY_REGISTERS) \
	  --first "u_capture.spacing_count=the count that release 1.4's change clears" \
	  --skip "u_clock_entry=its cells and wires stay as in release 1.1, so no change may touch them" \
	  --skip "u_reset=its flops are single-bit synchronizers and holds, with no register to clear"

spare-capacity: $(CAPACITY_LAYOUT)/pce.def $(CAPACITY_REGISTERS) scripts/layout/choose_spares.py
	mkdir -p $(CAPACITY_DIR)
	python3 scripts/layout/choose_spares.py capacity --base $< --lef $(SPARE_LEF) --registers $(CAPACITY_REGISTERS) \
	  --out $(CAPACITY_DIR)/capacity.json $(CAPACITY_FLAGS)

# Trial metal-only change on a copy of a final layout, not released: a write of SPACING_COUNT also restarts the
# lanes' packet sequence number, and the revision byte reads 0x21. TRIAL_BASE names the base's final folder,
# and the change file is written from it. TRIAL_AVOID names spares that the chooser must pass over, and
# TRIAL_BEFORE is the base's sign-off report for the slack table.
TRIAL_BASE ?= $(PCE_BUILD)/final
TRIAL_AVOID ?=
# On release 2.1's base the spacing count's clear has no net of its own: its flops' common source is the decode's
# complement (_09494_, a NAND), so the trial takes the inverter after it, which is high in a write of SPACING_COUNT.
TRIAL_CLEAR ?= _09496_
TRIAL_BUILD := build/trial
TRIAL_PATCHES := trial/rtl.patch trial/model.patch
TRIAL_SIGNOFF ?= build/trial_signoff
TRIAL_ONLY ?= frozen,equiv,rtl,routing,lvs
TRIAL_BEFORE ?= build/signoff/pce/report.json

.PHONY: trial-change trial-layout trial-nets trial-signoff trial-slack
trial-change: $(TRIAL_BASE)/pce.def scripts/layout/choose_spares.py
	mkdir -p $(TRIAL_BUILD)
	python3 scripts/layout/choose_spares.py clear --base $< --lef $(SPARE_LEF) \
	  --register u_lanes.u_retire.sequence_number $(if $(TRIAL_CLEAR),--clear-net $(TRIAL_CLEAR),--clear-like u_capture.spacing_count) --revision 0x21 \
	  $(addprefix --avoid ,$(TRIAL_AVOID)) \
	  --title "trial: a write of SPACING_COUNT also restarts the packet sequence number, and revision 0x21" \
	  --out trial/change.toml --listing $(TRIAL_BUILD)/spares.txt

trial-layout: trial/change.toml $(TRIAL_PATCHES)
	$(MAKE) --no-print-directory eco-source eco-reference ECO_BUILD=$(TRIAL_BUILD) ECO_PATCH_ORDER="$(TRIAL_PATCHES)"
	$(MAKE) --no-print-directory metal-eco ECO_BASE=$(TRIAL_BASE) ECO_CHANGE=trial/change.toml ECO_OUT=$(TRIAL_BUILD)/final

trial-nets: trial/change.toml signoff/pce_trial.toml scripts/eco/change_nets.py
	python3 scripts/eco/change_nets.py --self-test --change trial/change.toml --config signoff/pce_trial.toml

trial-signoff: trial-nets
	signoff run signoff/pce_trial.toml --only $(TRIAL_ONLY) --out $(TRIAL_SIGNOFF) -j 4
	$(MAKE) --no-print-directory revision-check REVISION_NETLIST=$(TRIAL_BUILD)/final/pce.v REVISION_FLIP= \
	  REVISION_EXPECT=0x50434521 REVISION_DIR=$(TRIAL_BUILD)/revision

# the sign-off's own extraction and slack items on the changed layout, against the base's run
trial-slack: scripts/slack_table.py
	signoff run signoff/pce_trial.toml --only slack --out $(TRIAL_SIGNOFF)_slack -j 4
	python3 scripts/slack_table.py --before $(TRIAL_BEFORE) --after $(TRIAL_SIGNOFF)_slack/report.json --labels base trial
