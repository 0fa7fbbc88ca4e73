# ECO readiness of the spare cells: laypnr finds the access points, the rest is read from the layout and sign-off

ECO_LAYOUT ?= $(PCE_BUILD)/final
ECO_SIGNOFF ?= build/signoff/pce
ECO_REFERENCE_LAYOUT ?=
ECO_REFERENCE_SIGNOFF ?=
ECO_RUN ?= eco_ready_1
ECO_DIR := build/eco_ready
ECO_THREADS := 4

.PHONY: eco-ready

# release 1.2's final layout and sign-off run are the comparison, and both must be named
eco-ready: $(ECO_LAYOUT)/pce.odb $(ECO_LAYOUT)/pce.def scripts/layout/eco_ready.py scripts/layout/spare_access.tcl
	@test -n "$(ECO_REFERENCE_LAYOUT)" -a -n "$(ECO_REFERENCE_SIGNOFF)" || { echo "eco-ready: name release 1.2's \
	  final layout and sign-off run in ECO_REFERENCE_LAYOUT and ECO_REFERENCE_SIGNOFF"; exit 1; }
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/access.txt
	ECO_ODB=$(ECO_LAYOUT)/pce.odb ECO_ACCESS=$(ECO_DIR)/access.txt laypnr -threads $(ECO_THREADS) -no_splash -exit \
	  -log $(ECO_DIR)/access.log scripts/layout/spare_access.tcl > /dev/null || { tail -5 $(ECO_DIR)/access.log; exit 1; }
	grep '^spare_access' $(ECO_DIR)/access.log
	python3 scripts/layout/eco_ready.py --layout $(ECO_LAYOUT) $(addprefix --lef ,$(shell tclsh flow/pce/views.tcl lef)) \
	  --access $(ECO_DIR)/access.txt --signoff $(ECO_SIGNOFF) --reference-layout $(ECO_REFERENCE_LAYOUT) \
	  --reference-signoff $(ECO_REFERENCE_SIGNOFF) --work $(ECO_DIR) --out runs/$(ECO_RUN).rst \
	  --picture doc/pce_spares.png --run $(ECO_RUN)
