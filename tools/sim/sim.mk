# four-state runs of the testbench in Poppy

SIM_DIR ?= build/sim
SIM_SEED ?= 1

.PHONY: bench-4state bench-fault

bench-4state:
	python3 tools/sim/run_bench.py --out $(SIM_DIR) --seed $(SIM_SEED)

# runs that the sign-off list of twelve cannot take; reset_core, reset_side
# and the workload run carry the same checks
BENCH_PORT_RUNS = ahb_release write_reset probe_ids relocate_latency

.PHONY: bench-ports

bench-ports:
	python3 tools/sim/run_bench.py --out $(SIM_DIR)/ports --seed $(SIM_SEED) $(BENCH_PORT_RUNS:%=--run +test=%)

# the looping chain, which needs a link written into the pool macro's model
bench-fault:
	python3 tools/sim/run_bench.py --fault --out $(SIM_DIR)/fault --seed $(SIM_SEED)

# Unit testbenches. Poppy reports a known fault (1357) at first_set in the
# bank side units, after which values may differ from run to run, so its link
# stage is switched off as the note advises.
UNIT_BENCHES = ahb bank_side hash_crc64 record_side relocate sensor_if sram
UNIT_DIR ?= build/unit

.PHONY: unit-benches

unit-benches:
	@rm -rf $(UNIT_DIR)
	@mkdir -p $(UNIT_DIR)
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	    log=$(UNIT_DIR)/$$bench.log; \
	    start=$${EPOCHREALTIME/./}; \
	    FLOW_HOME=$(FLOW_HOME) POPPY_OFF=link timeout 600 \
	        poppy sim -f tb/unit/$$bench.f --top $${bench}_tb --seed $(SIM_SEED) -nospecify > $$log 2>&1; \
	    status=$$?; \
	    elapsed=$$(( ($${EPOCHREALTIME/./} - start) / 10000 )); \
	    if [[ $$status == 0 && "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" == PASS ]]; then \
	        verdict=pass; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-14s %-4s %4d.%02d s  %s\n' $${bench}_tb $$verdict $$((elapsed / 100)) $$((elapsed % 100)) \
	        "$$(grep -m 1 -E '^(ERROR|%Error)|error:' $$log | cut -c 1-100)"; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]
