# Four-state simulation of a file list with the simulator

SIM_THREADS ?= 4
SIM_SEED ?= 1

.PHONY: sim
sim:
	poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) -nospecify $(SIM_ARGS)

# The same run with every instance of SIM_START_MODULE in two states from a start of SIM_START: random:N draws
# every register, memory word and SRAM output from seed N, and 0 or 1 sets them all. The bench stays in four
# states. The simulator exits with 1 after any failed assertion, also one before the reset has acted.
SIM_START ?= random:1
SIM_START_MODULE ?= pce

.PHONY: sim-start
sim-start:
	poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) -nospecify \
	  --two-state=$(SIM_START) --two-state-module $(SIM_START_MODULE) $(SIM_ARGS)
