# Own sign-off checks, and the simulator runs that two of them need

OWN_THREADS := 4
OWN_NETLIST ?=
OWN_STAGE ?=

# the layout folder under test, the grade's folder for reports, and the grade's chain description to shift against
OWN_LAYOUT ?= $(PCE_BUILD)
OWN_OUT ?= build/own_checks$(if $(PCE_VARIANT),_$(PCE_VARIANT))/$(CHECK_GRADE)
OWN_CHAINS ?= $(OWN_LAYOUT)/handoff/$(CHECK_GRADE)/pce_scan_chains.txt
OWN_ENV = OWN_LAYOUT=$(OWN_LAYOUT) OWN_OUT=$(OWN_OUT) PCE_WIDE_PERIOD=$(CHECK_PERIOD)

.PHONY: own-checks scan-shift control-x clock-tree layout-rules own-checks-sim

own-checks: scan-shift control-x clock-tree layout-rules

# each check also plants one fault of its kind and requires a miss for it
# the chains are compared with the hand-off's chain description, which the tester reads
scan-shift: $(OWN_CHAINS)
	$(OWN_ENV) python3 scripts/signoff/scan_shift.py --self-test $(if $(OWN_NETLIST),--netlist $(OWN_NETLIST)) \
	  --chains $(OWN_CHAINS)

control-x:
	$(OWN_ENV) python3 scripts/signoff/control_x.py --self-test $(if $(OWN_NETLIST),--netlist $(OWN_NETLIST))

clock-tree:
	mkdir -p $(OWN_OUT)
	$(OWN_ENV) OWN_STAGE=$(OWN_STAGE) OWN_SELF_TEST=1 openroad -no_splash -exit -threads $(OWN_THREADS) \
	  -log $(OWN_OUT)/clock_tree.log scripts/signoff/clock_tree.tcl

layout-rules:
	$${PYTHON_EXE:-python3} scripts/signoff/layout_rules.py --self-test --gds $(OWN_LAYOUT)/final/pce.gds

# one four-state run of a file list from an all-X start, without specify blocks
own-checks-sim:
	poppy sim -f $(OWN_SIM_FILES) --top $(OWN_SIM_TOP) --seed 1 --threads $(OWN_THREADS) \
	  -nospecify +define+FUNCTIONAL $(OWN_SIM_ARGS)
