# Switching record: a grade's switching run, probed at every mode switch, on the RTL and the final netlist
#
# make switching-record writes the record of the grade that CHECK_PERIOD names (runs/switching.rst at 8.333 ns,
# runs/switching_fast.rst at 6.944 ns) through tests/switching/run_switching.py, with its runs and logs in
# build/switching/120 or build/switching/144. The script calls the two rules below for the timed runs, with its
# SDF edit (tests/switching/sdf_edit.py) between them, and `make sim` (tools/sim.mk) for the runs without delays.

SWITCHING_NETLIST ?= $(PCE_BUILD)/final/pce.v
SWITCHING_SPEF ?= $(PCE_BUILD)/final/pce.spef
# pce_long's record takes its own vectors, design file, record and folder
SWITCHING_OPTIONS ?= $(if $(filter long,$(PCE_VARIANT)),--vectors tests/cases/long --design design_long.json \
  --record runs/switching_long.rst --build build/switching/long)
SWITCHING_THREADS ?= 4
SWITCHING_SEED ?= 1

SWITCHING_DRIVE_TEST ?= limits

.PHONY: switching-record switching-drive-check switching-sdf switching-sim-timed

switching-record:
	python3 tests/switching/run_switching.py --netlist $(SWITCHING_NETLIST) --spef $(SWITCHING_SPEF) \
	  --period $(CHECK_PERIOD) $(SWITCHING_OPTIONS)

# One testbench run at the slow corner and the grade's period with the timed runs' drive points and again with
# the 1 ns drive, counting the capture flops' timing-check violations after the first release
switching-drive-check:
	python3 tests/switching/run_switching.py --netlist $(SWITCHING_NETLIST) --spef $(SWITCHING_SPEF) \
	  --period $(CHECK_PERIOD) --drive-check $(SWITCHING_DRIVE_TEST) $(SWITCHING_OPTIONS)

# SDF of a routed netlist at one corner (SDF_CORNER slow or fast), written by the timer from the extraction,
# and the clock arrival report of the mode's constraints at clk_wide's period SDF_PERIOD (SDF_ARRIVALS); an
# empty SDF_OUT writes the report alone
SDF_PERIOD ?= $(CHECK_PERIOD)
switching-sdf:
	SDF_NETLIST=$(SDF_NETLIST) SDF_SPEF=$(SDF_SPEF) SDF_CORNER=$(SDF_CORNER) SDF_SDC=$(SDF_SDC) SDF_OUT=$(SDF_OUT) \
	  SDF_ARRIVALS=$(SDF_ARRIVALS) PCE_WIDE_PERIOD=$(SDF_PERIOD) sta -no_splash -threads $(SWITCHING_THREADS) -exit tests/switching/write_sdf.tcl

# Four-state run with the SDF annotated under the bench's dut. Every timing-check violation goes into
# SWITCHING_TCHK and toggles its notifier, which makes the cell's output unknown (-tchk_xgen: in the kit's
# table cells too). The simulator has no option that switches off one instance's checks, so the record's
# SDF edit (tests/switching/sdf_edit.py) sets the limits of the synchronizers' first stages to 0.
switching-sim-timed:
	poppy sim -f $(SWITCHING_FILES) --top pce_tb --seed $(SWITCHING_SEED) --threads $(SWITCHING_THREADS) \
	  --timescale-override 1ns/100fs -sdf max:pce_tb.dut=$(SWITCHING_SDF) -tchk_report $(SWITCHING_TCHK) -tchk_xgen \
	  $(SWITCHING_ARGS)
