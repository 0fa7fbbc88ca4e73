# ECO readiness of the spare cells: laypnr finds the access points, the rest is read from the layout, the spare
# chooser and the sign-off

READY_LAYOUT ?= $(PCE_BUILD)/final
READY_SIGNOFF ?= build/signoff/pce$(if $(PCE_VARIANT),_$(PCE_VARIANT))
READY_RUN ?= $(if $(filter long,$(PCE_VARIANT)),eco_ready_long,eco_ready_2)
READY_PICTURE ?= doc/pce$(if $(PCE_VARIANT),_$(PCE_VARIANT))_spares.png
READY_NAME ?= this tree's routed final layout (make final)
READY_DIR ?= build/eco_ready$(if $(PCE_VARIANT),_$(PCE_VARIANT))
READY_THREADS := 4

.PHONY: eco-ready

# The capacity table is taken as it stands, met or not; make spare-capacity is the check that fails.
eco-ready: $(READY_LAYOUT)/pce.odb $(READY_LAYOUT)/pce.def $(CAPACITY_REGISTERS) scripts/layout/eco_ready.py \
  scripts/layout/spare_access.tcl scripts/layout/choose_spares.py
	mkdir -p $(READY_DIR)
	rm -f $(READY_DIR)/access.txt $(READY_DIR)/capacity.json
	ECO_ODB=$(READY_LAYOUT)/pce.odb ECO_ACCESS=$(READY_DIR)/access.txt laypnr -threads $(READY_THREADS) -no_splash -exit \
	  -log $(READY_DIR)/access.log scripts/layout/spare_access.tcl > /dev/null || { tail -5 $(READY_DIR)/access.log; exit 1; }
	grep '^spare_access' $(READY_DIR)/access.log
	$(MAKE) --no-print-directory spare-capacity CAPACITY_LAYOUT=$(READY_LAYOUT) CAPACITY_DIR=$(READY_DIR) \
	  CAPACITY_FLAGS=--report-only
	python3 scripts/layout/eco_ready.py --layout $(READY_LAYOUT) $(addprefix --lef ,$(shell PCE_VARIANT=$(PCE_VARIANT) tclsh flow/pce/views.tcl lef)) \
	  --access $(READY_DIR)/access.txt --signoff $(READY_SIGNOFF) --capacity $(READY_DIR)/capacity.json \
	  --floorplan-log $(READY_LAYOUT)/../floorplan/floorplan.log \
	  --work $(READY_DIR) --out runs/$(READY_RUN).rst --picture $(READY_PICTURE) --run $(READY_RUN) \
	  --layout-name "$(READY_NAME)"
