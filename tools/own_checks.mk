# Own sign-off checks, and the simulator runs that two of them need

OWN_THREADS := 4
OWN_NETLIST ?=
OWN_STAGE ?=

.PHONY: own-checks scan-shift control-x clock-tree layout-rules own-checks-sim

own-checks: scan-shift control-x clock-tree layout-rules

# each check also plants one fault of its kind and requires a miss for it
# the chains are compared with the hand-off's chain description, which the tester reads
scan-shift: $(PCE_BUILD)/handoff/pce_scan_chains.txt
	python3 scripts/signoff/scan_shift.py --self-test $(if $(OWN_NETLIST),--netlist $(OWN_NETLIST)) \
	  --chains $(PCE_BUILD)/handoff/pce_scan_chains.txt

control-x:
	python3 scripts/signoff/control_x.py --self-test $(if $(OWN_NETLIST),--netlist $(OWN_NETLIST))

clock-tree:
	mkdir -p build/own_checks
	OWN_STAGE=$(OWN_STAGE) OWN_SELF_TEST=1 openroad -no_splash -exit -threads $(OWN_THREADS) \
	  -log build/own_checks/clock_tree.log scripts/signoff/clock_tree.tcl

layout-rules:
	$${PYTHON_EXE:-python3} scripts/signoff/layout_rules.py --self-test

# one four-state run of a file list from an all-X start, without specify blocks
own-checks-sim:
	poppy sim -f $(OWN_SIM_FILES) --top $(OWN_SIM_TOP) --seed 1 --threads $(OWN_THREADS) \
	  -nospecify +define+FUNCTIONAL $(OWN_SIM_ARGS)
