# four-state runs of the testbench in Poppy

SIM_DIR ?= build/sim
SIM_SEED ?= 1

.PHONY: bench-4state bench-fault

bench-4state:
	python3 tools/sim/run_bench.py --out $(SIM_DIR) --seed $(SIM_SEED)

# the looping chain, which needs a link written into the pool macro's model
bench-fault:
	python3 tools/sim/run_bench.py --fault --out $(SIM_DIR)/fault --seed $(SIM_SEED)
