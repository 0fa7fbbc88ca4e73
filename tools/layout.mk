# Layout with laypnr

LAYPNR := laypnr
LAYPNR_THREADS := 8
LAYOUT_ENV := PCE_NETLIST=$(PCE_NETLIST) PCE_BUILD=$(PCE_BUILD) PCE_CONSTRAINTS=$(PCE_CONSTRAINTS) \
  PCE_THREADS=$(LAYPNR_THREADS) PCE_VARIANT=$(PCE_VARIANT)

FLOW_SETUP := flow/pce/setup.tcl flow/pce/setup_long.tcl flow/pce/views.tcl flow/lib/stage.tcl
FLOORPLAN_SCRIPTS := flow/pce/floorplan.tcl flow/pce/macros.tcl flow/pce/region.tcl flow/pce/band.tcl flow/pce/pins.tcl \
  flow/pce/pdn.tcl flow/pce/entry.tcl flow/lib/tracks.tcl flow/pce/spares.tcl flow/pce/pin_places.tcl \
  flow/pce/pin_places_long.tcl
SPARE_CHECK := flow/lib/spares.tcl flow/lib/scan.tcl
SDC_FILES := $(wildcard $(PCE_CONSTRAINTS)/*.sdc $(PCE_CONSTRAINTS)/*.tcl)

# inputs of each stage, held by content stamps
STAMP_INPUTS_floorplan = $(FLOW_SETUP) $(FLOORPLAN_SCRIPTS) $(SPARE_CHECK)
STAMP_INPUTS_scan = flow/pce/scan.tcl $(SPARE_CHECK)
STAMP_INPUTS_place = flow/pce/place.tcl flow/pce/band.tcl flow/pce/read_flops.tcl flow/pce/repairs.tcl flow/lib/modes.tcl $(SPARE_CHECK) $(SDC_FILES)
STAMP_INPUTS_clock = flow/pce/clock.tcl flow/pce/gates.tcl flow/pce/repairs.tcl flow/lib/modes.tcl $(SPARE_CHECK) $(SDC_FILES)
STAMP_INPUTS_final = flow/pce/final.tcl flow/lib/modes.tcl $(SPARE_CHECK) $(SDC_FILES)
STAMP_INPUTS_check = flow/pce/check.tcl $(SDC_FILES)
STAMP_INPUTS_groute = flow/pce/groute.tcl flow/pce/global_route.tcl flow/pce/repairs.tcl flow/lib/modes.tcl $(SPARE_CHECK) $(SDC_FILES)
STAMP_INPUTS_route = flow/pce/route.tcl flow/pce/global_route.tcl flow/pce/repairs.tcl flow/pce/eco.tcl flow/pce/entry_restore.tcl flow/pce/entry_wires.tcl flow/lib/modes.tcl \
  flow/pce/access.tcl flow/pce/access_check.tcl flow/lib/access.tcl $(SPARE_CHECK) $(SDC_FILES)

# run one stage's script; its database, DEF and log land in the stage's folder
define layout_stage
	rm -f $(PCE_BUILD)/$(1)/pce.odb
	mkdir -p $(PCE_BUILD)/$(1)
	$(LAYOUT_ENV) $(LAYPNR) -threads $(LAYPNR_THREADS) -no_splash -exit \
	  -log $(PCE_BUILD)/$(1)/$(1).log flow/pce/$(1).tcl
endef

$(PCE_BUILD)/floorplan/pce.odb: $(PCE_NETLIST) $(STAMPS)/floorplan.sha
	$(call layout_stage,floorplan)

$(PCE_BUILD)/scan/pce.odb: $(PCE_BUILD)/floorplan/pce.odb $(STAMPS)/scan.sha
	$(call layout_stage,scan)

$(PCE_BUILD)/place/pce.odb: $(PCE_BUILD)/scan/pce.odb $(STAMPS)/place.sha
	$(call layout_stage,place)

$(PCE_BUILD)/clock/pce.odb: $(PCE_BUILD)/place/pce.odb $(STAMPS)/clock.sha
	$(call layout_stage,clock)

$(PCE_BUILD)/route/pce.odb: $(PCE_BUILD)/clock/pce.odb $(STAMPS)/route.sha
	$(call layout_stage,route)

# the route stage's global routes and repairs alone, for timing a trial before detailed routing
$(PCE_BUILD)/groute/pce.odb: $(PCE_BUILD)/clock/pce.odb $(STAMPS)/groute.sha
	$(call layout_stage,groute)

$(PCE_BUILD)/final/pce.odb: $(PCE_BUILD)/route/pce.odb $(STAMPS)/final.sha
	$(call layout_stage,final)

$(PCE_BUILD)/check/check.rpt: $(PCE_BUILD)/scan/pce.odb $(STAMPS)/check.sha
	$(call layout_stage,check)

# each DEF comes with its stage's database
$(PCE_BUILD)/%/pce.def: $(PCE_BUILD)/%/pce.odb
	test -f $@

# the spare check must stop on a moved, resized or rewired spare cell of a saved stage
SPARE_STAGE ?= final
.PHONY: spare-faults
spare-faults: $(PCE_BUILD)/$(SPARE_STAGE)/pce.odb tests/layout/spare_faults.tcl
	$(LAYOUT_ENV) SPARE_STAGE=$(SPARE_STAGE) $(LAYPNR) -threads 2 -no_splash -exit \
	  -log $(PCE_BUILD)/$(SPARE_STAGE)/spare_faults.log tests/layout/spare_faults.tcl

# Metal-only change on a copy of a final layout: ECO_BASE is the final folder, ECO_CHANGE the change file
# and ECO_OUT the folder that gets the copy, the changed DEF, netlist and GDS, and the figures.
ECO_THREADS := 4
ECO_ENV = $(LAYOUT_ENV) PCE_THREADS=$(ECO_THREADS) ECO_DIR=$(ECO_OUT) ECO_HOOKS=tools/metal_eco_hooks.tcl
ECO_LAYPNR = $(ECO_ENV) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit

.PHONY: metal-eco
metal-eco: flow/pce/metal_eco.tcl flow/pce/metal_eco_check.tcl tools/metal_eco_hooks.tcl scripts/layout/metal_eco.py \
  flow/lib/merge_gds.py
	test -n "$(ECO_BASE)" && test -n "$(ECO_CHANGE)" && test -n "$(ECO_OUT)"
	test "$(abspath $(ECO_OUT))" != "$(abspath $(ECO_BASE))"
	mkdir -p $(ECO_OUT)
	cd $(ECO_OUT) && rm -f base.def change.toml change.tcl routed.def nets.txt spliced.def spliced.def.rejected \
	  pce.def pce.v pce.gds figures.txt
	cp $(ECO_BASE)/pce.def $(ECO_OUT)/base.def
	cp $(ECO_CHANGE) $(ECO_OUT)/change.toml
	python3 scripts/layout/metal_eco.py change $(ECO_OUT)/change.toml --out $(ECO_OUT)/change.tcl
	@echo "metal-eco: routing the changed nets with every other net held"
	$(ECO_LAYPNR) -log $(ECO_OUT)/route.log flow/pce/metal_eco.tcl > /dev/null \
	  || { tail -20 $(ECO_OUT)/route.log; exit 1; }
	@grep '^metal_eco' $(ECO_OUT)/route.log
	python3 scripts/layout/metal_eco.py splice --base $(ECO_OUT)/base.def --routed $(ECO_OUT)/routed.def \
	  --nets $(ECO_OUT)/nets.txt --out $(ECO_OUT)/spliced.def
	@echo "metal-eco: checking the spliced layout and writing its netlist"
	$(ECO_LAYPNR) -log $(ECO_OUT)/check.log flow/pce/metal_eco_check.tcl > /dev/null \
	  || { tail -20 $(ECO_OUT)/check.log; exit 1; }
	@grep '^metal_eco_check' $(ECO_OUT)/check.log
	mv $(ECO_OUT)/spliced.def $(ECO_OUT)/pce.def
	klayout -zz -r flow/lib/merge_gds.py -rd def_file=$(ECO_OUT)/pce.def -rd gds_file=$(ECO_OUT)/pce.gds -rd top=pce
	python3 scripts/layout/metal_eco.py figures --base $(ECO_OUT)/base.def --base-name $(ECO_BASE)/pce.def \
	  --new $(ECO_OUT)/pce.def --nets $(ECO_OUT)/nets.txt --route-log $(ECO_OUT)/route.log --out $(ECO_OUT)/figures.txt

# the route stage's spare access check on a saved layout, which must stop where another net covers an access point
ACCESS_ODB ?= $(PCE_BUILD)/route/pce.odb
.PHONY: spare-access
spare-access: $(ACCESS_ODB) tests/layout/spare_access.tcl flow/pce/access_check.tcl flow/lib/access.tcl
	mkdir -p $(PCE_BUILD)/access
	$(LAYOUT_ENV) ACCESS_ODB=$(ACCESS_ODB) $(LAYPNR) -threads $(LAYPNR_THREADS) -no_splash -exit \
	  -log $(PCE_BUILD)/access/spare_access.log tests/layout/spare_access.tcl > /dev/null \
	  || { grep '^access\|^spare access' $(PCE_BUILD)/access/spare_access.log | tail -30; exit 1; }
	grep '^access: .* usable\|^spare access' $(PCE_BUILD)/access/spare_access.log

# Setup paths by class on a saved stage, timed at both grades with the same cells and wires: one mode a
# session at the slow corner, on the wires of the stage's global routes. Each session sets its own
# PCE_WIDE_PERIOD; make's must stay the grade that the stage was built at, or the stages are built again.
# The long-delay derivative has the 120 MHz grade alone.
GRADE_STAGE ?= groute
GRADE_PERIODS := $(if $(filter long,$(PCE_VARIANT)),8.333,6.944 8.333)
GRADE_DIR = $(PCE_BUILD)/grade
GRADE_THREADS := 4
.PHONY: grade-timing
grade-timing: $(PCE_BUILD)/$(GRADE_STAGE)/pce.odb scripts/timing/grade_paths.tcl scripts/timing/grade_table.py
	set -e; for period in $(GRADE_PERIODS); do \
	  mkdir -p $(GRADE_DIR)/$$period; \
	  for mode in WIDE PREC SHIFT CAPTURE; do \
	    $(LAYOUT_ENV) PCE_THREADS=$(GRADE_THREADS) PCE_WIDE_PERIOD=$$period GRADE_STAGE=$(GRADE_STAGE) \
	      GRADE_MODE=$$mode GRADE_OUT=$(GRADE_DIR)/$$period $(LAYPNR) -threads $(GRADE_THREADS) -no_splash -exit \
	      -log $(GRADE_DIR)/$$period/$$mode.log scripts/timing/grade_paths.tcl > /dev/null \
	      || { tail -5 $(GRADE_DIR)/$$period/$$mode.log; exit 1; }; \
	    cat $(GRADE_DIR)/$$period/$$mode.summary.txt; \
	  done; \
	done
	python3 scripts/timing/grade_table.py $(GRADE_DIR) --periods $(GRADE_PERIODS) > $(GRADE_DIR)/classes.txt
	cat $(GRADE_DIR)/classes.txt

# WIDE power by class on a saved stage, at the typical corner on the wires of its global routes: the stage's
# netlist runs the WIDE workload in the simulator from POWER_VECTORS, and each net's activity in that run
# is set on its pins. The run must reach its end; its verdict is printed, since a part whose own vectors are
# not there yet runs pce's, whose ID words differ.
POWER_STAGE ?= groute
POWER_VECTORS ?= tb/vectors
POWER_DIR = $(PCE_BUILD)/power/$(POWER_STAGE)
POWER_THREADS := 4
.PHONY: stage-power
stage-power: $(PCE_BUILD)/$(POWER_STAGE)/pce.odb scripts/power/saif_nets.py scripts/power/stage_power.tcl
	mkdir -p $(POWER_DIR)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import kit_models as k; \
	  print("\n".join(["+define+FUNCTIONAL"] + [str(p) for p in k.kit_model_paths(k.CELL_MODELS + k.SRAM_MODELS)]))' \
	  > $(POWER_DIR)/files.f
	printf '%s\n' $(PCE_BUILD)/$(POWER_STAGE)/pce.v tb/pce_tb.sv >> $(POWER_DIR)/files.f
	@echo "stage-power: the WIDE workload on $(PCE_BUILD)/$(POWER_STAGE)/pce.v with $(POWER_VECTORS)"
	poppy sim -f $(POWER_DIR)/files.f --top pce_tb --seed 1 --threads $(POWER_THREADS) -nospecify --timescale 1ns/1ps \
	  +test=workload_wide +vectors=$(POWER_VECTORS) --activity $(POWER_DIR)/workload_wide.saif \
	  --activity-scope pce_tb.dut > $(POWER_DIR)/sim.log 2>&1 || true
	grep -q '^core cycles' $(POWER_DIR)/sim.log || { tail -5 $(POWER_DIR)/sim.log; exit 1; }
	grep '^core cycles\|^BENCH' $(POWER_DIR)/sim.log
	python3 scripts/power/saif_nets.py $(POWER_DIR)/workload_wide.saif --scope pce_tb/dut --out $(POWER_DIR)/nets.tsv
	$(LAYOUT_ENV) PCE_THREADS=$(POWER_THREADS) POWER_STAGE=$(POWER_STAGE) POWER_NETS=$(POWER_DIR)/nets.tsv \
	  POWER_OUT=$(POWER_DIR) PCE_WIDE_PERIOD=8.333 $(LAYPNR) -threads $(POWER_THREADS) -no_splash -exit \
	  -log $(POWER_DIR)/power.log scripts/power/stage_power.tcl > /dev/null || { tail -5 $(POWER_DIR)/power.log; exit 1; }
	grep '^stage_power' $(POWER_DIR)/power.log

# The global route of a saved stage again, with every layer's pin-access share MOUTH_CUT higher; it fails
# where a mouth of any channel between two SRAMs of a column overflows (the settings' sram_channels).
# MOUTH_CUT=0 repeats the stage's own route: on the clock stage the first global route, and on the groute
# stage the one after the repairs.
MOUTH_STAGE ?= groute
MOUTH_CUT ?= 0.05
MOUTH_THREADS := 4
.PHONY: mouth-margin
mouth-margin: $(PCE_BUILD)/$(MOUTH_STAGE)/pce.odb scripts/layout/mouth_margin.tcl
	mkdir -p $(PCE_BUILD)/mouth
	$(LAYOUT_ENV) PCE_THREADS=$(MOUTH_THREADS) MOUTH_STAGE=$(MOUTH_STAGE) MOUTH_CUT=$(MOUTH_CUT) \
	  MOUTH_OUT=$(PCE_BUILD)/mouth/$(MOUTH_STAGE).$(MOUTH_CUT).rpt $(LAYPNR) -threads $(MOUTH_THREADS) -no_splash -exit \
	  -log $(PCE_BUILD)/mouth/$(MOUTH_STAGE).$(MOUTH_CUT).log scripts/layout/mouth_margin.tcl > /dev/null \
	  || { grep '^mouth_margin\|^Error' $(PCE_BUILD)/mouth/$(MOUTH_STAGE).$(MOUTH_CUT).log; exit 1; }
	grep '^mouth_margin' $(PCE_BUILD)/mouth/$(MOUTH_STAGE).$(MOUTH_CUT).log
