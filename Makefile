SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := synth

include tools/synth.mk
include tools/pnr.mk
include tools/views.mk
include model/model.mk
include tools/sim/sim.mk
include signoff/scripts/own.mk

SIGNOFF = signoff run signoff/hie.toml
# a whole run on the routed layout loads the design in several tools at once;
# four at a time fit the machine's 48 GB
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, after
# a change that moves them; without it the record check compares with them
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE=--release applies the release bars, under which an open item
# fails
SIGNOFF_RELEASE ?=

.PHONY: reference-model check-function check-bench-period speed-sdc check-early signoff ci clean

# the reference model's own tests (CRC check value, hand-worked index cases)
reference-model:
	cd model && python3 -m unittest -v test_hie_ref

# RTL and testbench against the specification's rules, mutants and coverage included
check-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci-function

# the testbench at another core period, from a copy of the design file in
# which only the core clock's period differs
BENCH_PERIOD ?= 1.0
BENCH_PERIOD_DIR = build/period-$(BENCH_PERIOD)

$(BENCH_PERIOD_DIR)/design.json: design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    [clock.update(period_ns=float(sys.argv[1])) for clock in design["clocks"] if clock["port"] == "clk"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(BENCH_PERIOD) $@

check-bench-period: $(BENCH_PERIOD_DIR)/design.json
	$(SIGNOFF) -D design=$< --only design,bench --out $(BENCH_PERIOD_DIR)/signoff-bench

# The constraints at another core period, for timing a layout or running the
# flow at it: func.sdc with only the core clock's period replaced, beside
# copies of the files that it sources.
SPEED_PERIOD_PS ?= 1000
SPEED_SDC_DIR = build/speed-$(SPEED_PERIOD_PS)/constraints

$(SPEED_SDC_DIR)/func.sdc: constraints/func.sdc constraints/hie.sdc constraints/shift.sdc
	mkdir -p $(@D)
	cp constraints/hie.sdc constraints/shift.sdc $(@D)
	sed -E 's/^(create_clock -name clk -period) [0-9.]+ /\1 $(SPEED_PERIOD_PS) /' $< > $@
	grep -q -x 'create_clock -name clk -period $(SPEED_PERIOD_PS) \[get_ports clk\]' $@

$(SPEED_SDC_DIR)/hie.sdc $(SPEED_SDC_DIR)/shift.sdc: $(SPEED_SDC_DIR)/func.sdc

speed-sdc: $(SPEED_SDC_DIR)/func.sdc

# constraints and taps on the placed design
check-early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff-ci-early

# Release 1.1's final DEF, the start of sign-off's frozen check: its die,
# rows and pins are those of releases 1.2 and 1.3. It is rebuilt from its own
# commit in a folder of its own, with that commit's make and default thread
# counts, and used only if its SHA-256 is that of the release run's DEF.
FROZEN_COMMIT = de2256b
FROZEN_SHA256 = e60e3479846c0722e2290c21985acf9d01dbf0a7cfc6151b2a5525d4d03a53fc
FROZEN_DIR = build/release-1.1
FROZEN_DEF = $(FROZEN_DIR)/build/pnr/hie_final.def

.PHONY: frozen-start
frozen-start: $(FROZEN_DIR)/start.sha256

$(FROZEN_DIR)/start.sha256:
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_DIR)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(FROZEN_DIR) $(patsubst $(FROZEN_DIR)/%,%,$(FROZEN_DEF)) \
	    > $(FROZEN_DIR)/rebuild.log 2>&1 || { tail -n 30 $(FROZEN_DIR)/rebuild.log; exit 1; }
	echo "$(FROZEN_SHA256)  $(FROZEN_DEF)" > $@.tmp
	sha256sum --check $@.tmp || { echo "$(FROZEN_DEF) is not release 1.1's final DEF"; exit 1; }
	mv $@.tmp $@

# From a clean checkout to GDS, then the sign-off command and the project's
# own checks on the layout. The own checks read the command's report, so
# they run after it whatever its verdict, and the target fails if either
# failed. A sign-off run holds up to 17 GB in its own process, so only one
# runs at a time.
signoff: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(FROZEN_DIR)/start.sha256
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff-full; echo $$? > build/signoff-full.status
	$(MAKE) --no-print-directory own-checks OWN_NETLIST=$(FINAL_NETLIST) OWN_DEF=$(FINAL_DEF) OWN_SIGNOFF=build/signoff-full; \
	    echo $$? > build/own-checks.status
	@for step in signoff-full own-checks; do echo "$$step: exit $$(cat build/$$step.status)"; done
	@for step in signoff-full own-checks; do test "$$(cat build/$$step.status)" = 0 || exit 1; done

# CI runs each step in its own make, with its log under build/ci. The RTL
# checks run beside the flow, and the three checks of the placed design run
# side by side. A step whose prerequisite failed is skipped, which fails the
# run as well.
CI_STEPS = reference-model check-function check-bench-period own-checks-bad own-checks-period-bad unit-benches bench-ports bench-fault \
	synth place equiv-place check-early check-floorplan

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -k -j 4 $(CI_STEPS:%=build/ci/%.done) || true
	@passed=0; failed=0; skipped=0; \
	for step in $(CI_STEPS); do \
	    if [[ -e build/ci/$$step.passed ]]; then passed=$$((passed + 1)); \
	    elif [[ -e build/ci/$$step.failed ]]; then failed=$$((failed + 1)); \
	    else skipped=$$((skipped + 1)); echo "ci: $$step skipped"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed, $$skipped skipped"; \
	[[ $$failed -eq 0 && $$skipped -eq 0 ]]

build/ci/place.done: build/ci/synth.done
# both write build/period-1.0/design.json
build/ci/own-checks-period-bad.done: build/ci/check-bench-period.done
build/ci/equiv-place.done build/ci/check-early.done build/ci/check-floorplan.done: build/ci/place.done

build/ci/%.done:
	@echo "ci: $* started"
	@start=$$SECONDS; \
	if $(MAKE) --no-print-directory $* > build/ci/$*.log 2>&1; then \
	    touch build/ci/$*.passed $@; \
	    echo "ci: $* passed in $$((SECONDS - start)) s"; tail -n 12 build/ci/$*.log | sed 's/^/    /'; \
	else \
	    touch build/ci/$*.failed; \
	    echo "ci: $* FAILED after $$((SECONDS - start)) s, from build/ci/$*.log:"; tail -n 40 build/ci/$*.log | sed 's/^/    /'; \
	    exit 1; \
	fi

clean:
	rm -rf build/ci build/synth build/equiv build/signoff-ci-function build/signoff-ci-early build/signoff-full \
	    build/period-* build/speed-*
