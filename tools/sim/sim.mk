# four-state runs of the testbench in Poppy

SIM_DIR ?= build/sim
SIM_SEED ?= 1

.PHONY: bench-4state

bench-4state:
	python3 tools/sim/run_bench.py --out $(SIM_DIR) --seed $(SIM_SEED)
