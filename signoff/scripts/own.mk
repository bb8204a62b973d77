# the project's own sign-off scripts, on one layout
OWN_NETLIST ?= $(PNR_DIR)/hie_placed.v
OWN_DEF ?= $(PNR_DIR)/hie_placed.def
OWN_SIGNOFF ?= build/signoff-full
OWN_DIR ?= build/own-checks
OWN_DESIGN ?= design.json
OWN_VIEWS = --platform $(PLATFORM_DIR) --sensor-lef $(SENSOR_LEF)

OWN_CHECKS = scan_flush xprop_reset slvt_share utilization clock_tree port_registers sensor

own_scan_flush = python3 signoff/scripts/scan_flush.py --netlist $(OWN_NETLIST) $(OWN_VIEWS) --work $(OWN_DIR)/scan_flush
own_xprop_reset = python3 tools/sim/xprop_reset.py --design $(OWN_DESIGN) --out $(OWN_DIR)/xprop_reset
own_slvt_share = python3 signoff/scripts/slvt_share.py --netlist $(OWN_NETLIST)
own_utilization = python3 signoff/scripts/utilization.py --def $(OWN_DEF) $(OWN_VIEWS)
own_clock_tree = python3 signoff/scripts/clock_tree.py --signoff $(OWN_SIGNOFF)
own_port_registers = python3 signoff/scripts/port_registers.py --def $(OWN_DEF) --design $(OWN_DESIGN) $(OWN_VIEWS)
own_sensor = python3 signoff/scripts/sensor.py --def $(OWN_DEF) $(OWN_VIEWS) --signoff $(OWN_SIGNOFF)

# each bad case, and a line that its check must print on it
CASES = tests/cases
bad_scan_flush = python3 signoff/scripts/scan_flush.py --netlist $(CASES)/scan_flush_bad/hie.v $(OWN_VIEWS) \
	--settings $(CASES)/scan_flush_bad/settings.toml --design $(CASES)/scan_flush_bad/design.json \
	--work $(OWN_DIR)/bad/scan_flush --jobs 1
expect_scan_flush = FAIL at shift 3: scan_out\[1\]
bad_xprop_reset = python3 tools/sim/xprop_reset.py --out $(OWN_DIR)/bad/xprop_reset \
	--patch $(CASES)/xprop_bad/clear_done_reset.patch
expect_xprop_reset = unknown rec_ready
bad_slvt_share = python3 signoff/scripts/slvt_share.py --netlist $(CASES)/slvt_bad/hie.v
expect_slvt_share = 75.00% SLVT
bad_utilization = python3 signoff/scripts/utilization.py --def $(CASES)/layout_bad/hie_bad.def $(OWN_VIEWS)
expect_utilization = 97.4% of the core
bad_clock_tree = python3 signoff/scripts/clock_tree.py --signoff $(CASES)/layout_bad/signoff
expect_clock_tree = clk skew 80.0 ps at SS
bad_port_registers = python3 signoff/scripts/port_registers.py --def $(CASES)/layout_bad/hie_bad.def --design design.json \
	$(OWN_VIEWS)
expect_port_registers = rsp_valid: response_valid lies 370.6 um
# the sensor has a second case, with only its wiring wrong, which must fail on wiring alone
# and set its one pin wire apart
bad_sensor = ( python3 signoff/scripts/sensor.py --def $(CASES)/layout_bad/hie_bad.def $(OWN_VIEWS) \
	--signoff $(CASES)/layout_bad/signoff && exit 0; \
	python3 signoff/scripts/sensor.py --def $(CASES)/sensor_wiring_bad/hie_bad.def $(OWN_VIEWS) \
	--signoff $(CASES)/sensor_wiring_bad/signoff > $(OWN_DIR)/bad/sensor_wiring.log; \
	cat $(OWN_DIR)/bad/sensor_wiring.log; ! { grep -q -x 'sensor: FAIL, wiring' $(OWN_DIR)/bad/sensor_wiring.log && \
	grep -q ', 1 only on their own pins, 4 on other shapes' $(OWN_DIR)/bad/sensor_wiring.log; } )
expect_sensor = sensor: FAIL, position clearance wiring ir_drop

# the checks that follow the core period: a run that must pass, and a bad run at 0.9375 ns
# that must fail with its line and name the period
PERIOD_CHECKS = port_registers xprop_reset
PERIOD_SLOW = build/period-1.0/design.json
PERIOD_FAST = build/period-0.9375/design.json
pass_port_registers_period = python3 signoff/scripts/port_registers.py --def $(CASES)/port_period_bad/hie_bad.def \
	--design $(PERIOD_SLOW) $(OWN_VIEWS)
bad_port_registers_period = python3 signoff/scripts/port_registers.py --def $(CASES)/port_period_bad/hie_bad.def \
	--design $(PERIOD_FAST) $(OWN_VIEWS)
expect_port_registers_period = tbus_in\[0\]: through_south lies 135.0 um from the pin, bound 112.5 um
pass_xprop_reset_period = python3 tools/sim/xprop_reset.py --design $(PERIOD_FAST) --out $(OWN_DIR)/period/xprop_reset_clean
bad_xprop_reset_period = python3 tools/sim/xprop_reset.py --design $(PERIOD_FAST) --out $(OWN_DIR)/period/xprop_reset \
	--patch $(CASES)/xprop_bad/clear_done_reset.patch
expect_xprop_reset_period = unknown rec_ready

.PHONY: own-checks own-checks-bad own-checks-period-bad

# every check runs, each with its log, and the target fails if any of them did
own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=""; \
	$(foreach check,$(OWN_CHECKS),echo "own: $(check)"; \
	    if $(own_$(check)) > $(OWN_DIR)/$(check).log 2>&1; then tail -n 1 $(OWN_DIR)/$(check).log; \
	    else tail -n 12 $(OWN_DIR)/$(check).log; failed="$$failed $(check)"; fi;) \
	if [[ -n "$$failed" ]]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# every check on its bad case must fail with its expected line
own-checks-bad:
	@mkdir -p $(OWN_DIR)/bad
	@wrong=""; \
	$(foreach check,$(OWN_CHECKS),\
	    if $(bad_$(check)) > $(OWN_DIR)/bad/$(check).log 2>&1; then wrong="$$wrong $(check)"; \
	    elif ! grep -q -e '$(expect_$(check))' $(OWN_DIR)/bad/$(check).log; then wrong="$$wrong $(check)"; \
	    else echo "own: $(check) rejects its bad case"; fi;) \
	if [[ -n "$$wrong" ]]; then echo "own checks that pass a bad case or fail it for another reason:$$wrong"; exit 1; fi

# the period cases, on design files that differ from design.json only in the core period
own-checks-period-bad:
	@$(MAKE) --no-print-directory $(PERIOD_SLOW) BENCH_PERIOD=1.0
	@$(MAKE) --no-print-directory $(PERIOD_FAST) BENCH_PERIOD=0.9375
	@mkdir -p $(OWN_DIR)/period
	@wrong=""; \
	$(foreach check,$(PERIOD_CHECKS),\
	    logs=$(OWN_DIR)/period/$(check); \
	    if ! $(pass_$(check)_period) > $$logs.pass.log 2>&1; then wrong="$$wrong $(check)"; \
	    elif $(bad_$(check)_period) > $$logs.bad.log 2>&1; then wrong="$$wrong $(check)"; \
	    elif ! grep -q -e '$(expect_$(check)_period)' $$logs.bad.log; then wrong="$$wrong $(check)"; \
	    elif ! grep -q -e 'clk 0.9375 ns' $$logs.bad.log; then wrong="$$wrong $(check)"; \
	    else echo "own: $(check) passes the run that must pass and rejects its bad case at 0.9375 ns"; \
	        echo "    pass: $$(tail -n 1 $$logs.pass.log)"; \
	        echo "    bad: $$(grep -m 1 -e '$(expect_$(check)_period)' $$logs.bad.log)"; fi;) \
	if [[ -n "$$wrong" ]]; then echo "period checks that fail their pass run, pass a bad case or fail it for another reason:$$wrong"; exit 1; fi
