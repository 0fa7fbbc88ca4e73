# Four-state simulation of a file list with the simulator

SIM_THREADS ?= 4
SIM_SEED ?= 1

.PHONY: sim
sim:
	poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) -nospecify $(SIM_ARGS)
