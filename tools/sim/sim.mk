# four-state runs of the testbench in Poppy

SIM_DIR ?= build/sim
SIM_SEED ?= 1

.PHONY: bench-4state bench-fault

bench-4state:
	python3 tools/sim/run_bench.py --out $(SIM_DIR) --seed $(SIM_SEED)

# the looping chain, which needs a link written into the pool macro's model
bench-fault:
	python3 tools/sim/run_bench.py --fault --out $(SIM_DIR)/fault --seed $(SIM_SEED)

# Unit testbenches, on the release RTL and on a copy with the ECO patches.
# Poppy reports a known fault (1357) at first_set in the bank side units, after
# which values may differ from run to run, so its link stage is switched off
# as the note advises.
UNIT_BENCHES = ahb bank_side hash_crc64 sensor_if sram
UNIT_DIR ?= build/unit
UNIT_ECO = $(UNIT_DIR)/eco/src

.PHONY: unit-benches

unit-benches:
	@rm -rf $(UNIT_DIR)
	@mkdir -p $(UNIT_DIR)/release $(UNIT_DIR)/eco
	@python3 eco/apply.py --out $(UNIT_ECO) eco/rtl.patch eco/tb.patch > $(UNIT_DIR)/eco/apply.log 2>&1 \
	    || { cat $(UNIT_DIR)/eco/apply.log; exit 1; }
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	    sed -e 's#^rtl/#$(UNIT_ECO)/rtl/#' -e 's#^tb/#$(UNIT_ECO)/tb/#' $(UNIT_ECO)/tb/unit/$$bench.f > $(UNIT_DIR)/eco/$$bench.f; \
	    for copy in release eco; do \
	        files=tb/unit/$$bench.f; \
	        [[ $$copy == eco ]] && files=$(UNIT_DIR)/eco/$$bench.f; \
	        log=$(UNIT_DIR)/$$copy/$$bench.log; \
	        start=$${EPOCHREALTIME/./}; \
	        FLOW_HOME=$(FLOW_HOME) POPPY_OFF=link timeout 600 \
	            poppy sim -f $$files --top $${bench}_tb --seed $(SIM_SEED) -nospecify > $$log 2>&1; \
	        status=$$?; \
	        elapsed=$$(( ($${EPOCHREALTIME/./} - start) / 10000 )); \
	        if [[ $$status == 0 && "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" == PASS ]]; then \
	            verdict=pass; passed=$$((passed + 1)); \
	        else \
	            verdict=FAIL; failed=$$((failed + 1)); \
	        fi; \
	        printf '%-8s %-14s %-4s %4d.%02d s  %s\n' $$copy $${bench}_tb $$verdict $$((elapsed / 100)) $$((elapsed % 100)) \
	            "$$(grep -m 1 -E '^(ERROR|%Error)|error:' $$log | cut -c 1-100)"; \
	    done; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[[ $$failed == 0 ]]
