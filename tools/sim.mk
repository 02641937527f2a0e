# Simulator recipes

SIM_SEED ?= 1
SIM_ARGS ?=

# One testbench run: make sim SIM_TOP=tb SIM_FILES="a.sv b.sv" SIM_ARGS="+test=x"
.PHONY: sim
sim:
	poppy sim --threads 1 --seed $(SIM_SEED) --top $(SIM_TOP) $(SIM_FILES) $(SIM_ARGS)
