# Hand-off views of the routed block, each timing view written in a session
# of its own corner. The parasitics come from OpenROAD's extraction, the one
# that sign-off runs: laypnr's own extraction of the layout of record timed
# 6 ps short of sign-off's setup slack at SS (5.97 against 12.06 ps, in sta
# on the same netlist and SDC), while OpenROAD's gave the same SPEF as
# sign-off's, byte for byte past the date line.
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_CHECK_DIR = $(PNR_DIR)/views_check
VIEW_SIGNOFF ?= build/signoff-full
comma := ,

VIEW_SENSOR = $(addprefix $(VIEW_DIR)/sensor/,thermal_sensor.lef thermal_sensor_stub.v \
	$(foreach corner,$(VIEW_CORNERS),thermal_sensor_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/hie_$(mode)_$(corner).sdc))
VIEW_FILES = $(VIEW_DIR)/hie.gds $(VIEW_DIR)/hie.lef $(VIEW_DIR)/hie.v $(VIEW_DIR)/hie_physical.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/hie_$(corner).lib $(VIEW_DIR)/hie_$(corner).spef) \
	$(VIEW_SDCS) $(VIEW_SENSOR)

VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_VT="$(PNR_VT)" SENSOR_DIR=$(SENSOR_DIR) \
	HOOK_DIR=tools/hooks VIEW_DIR=$(VIEW_DIR)

# one run of the layout tool on flow/SCRIPT.tcl, with its log
define view_session
	@mkdir -p $(VIEW_DIR) $(PNR_DIR)/logs
	@echo "views: $(2), log in $(PNR_DIR)/logs/views_$(2).log"
	@env $(VIEW_ENV) $(3) $(LAYPNR) -threads $(PNR_THREADS) --no-guess --allow $(PNR_ALLOW)$(4) \
	    -exit flow/$(1).tcl > $(PNR_DIR)/logs/views_$(2).log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/views_$(2).log; echo "views: $(2) failed"; exit 1; }
endef

.PHONY: views views-check views-check-bad

views: $(VIEW_DIR)/manifest.json

$(VIEW_DIR)/manifest.json: flow/views_manifest.py $(VIEW_FILES)
	python3 flow/views_manifest.py --views $(VIEW_DIR) --netlist $(VIEW_DIR)/hie.v --out $@ $(VIEW_FILES)

# parasitics, once: the kit has one set of extraction rules for all corners
$(VIEW_DIR)/hie_ss.spef: flow/views_spef.tcl $(FINAL_DEF)
	@mkdir -p $(@D) $(PNR_DIR)/logs
	@echo "views: extraction, log in $(PNR_DIR)/logs/views_spef.log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LEFS="$(GDS_LEFS)" VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$@.tmp \
	    openroad -no_splash -threads $(PNR_THREADS) -exit flow/views_spef.tcl > $(PNR_DIR)/logs/views_spef.log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/views_spef.log; echo "views: extraction failed"; exit 1; }
	mv $@.tmp $@

$(VIEW_DIR)/hie_tt.spef $(VIEW_DIR)/hie_ff.spef: $(VIEW_DIR)/hie_ss.spef
	ln -f $< $@

# The model's constraints are the committed ones less set_driving_cell, which
# write_timing_model would count into every arc. The model leaves out path
# exceptions (LPN-0006), so flow/views.tcl times each reset pin's synchronizer
# flop on an ideal clock of zero latency, and its arc carries the bound of one
# period that the exception sets.
VIEW_MODEL_SDC = $(VIEW_DIR)/model_sdc/func.sdc $(VIEW_DIR)/model_sdc/hie.sdc

$(VIEW_DIR)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEW_DIR)/hie_%.lib: flow/views.tcl flow/views_libs.tcl tools/hooks/views.tcl $(PNR_DIR)/13_final.odb \
		$(VIEW_DIR)/hie_%.spef $(VIEW_MODEL_SDC)
	$(call view_session,views,$*,VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/model_sdc/func.sdc,$(comma)LPN-0006)

$(VIEW_DIR)/hie.lef $(VIEW_DIR)/hie_physical.v: $(VIEW_DIR)/hie_ss.lib

# Plain SDC of one mode at one corner, written by OpenROAD from the final DEF
# as sign-off reads it. In laypnr, from its database, each port budget took
# another of the registers tied at the mean clock arrival than sign-off did,
# at every corner, and the SDC read back 1.4 ps off sign-off's slack at TT.
$(VIEW_DIR)/hie_%.sdc: flow/views_sdc.tcl flow/views_libs.tcl $(FINAL_DEF) \
		$(VIEW_DIR)/hie_ss.spef constraints/func.sdc constraints/shift.sdc constraints/hie.sdc
	@mkdir -p $(@D) $(PNR_DIR)/logs
	@echo "views: sdc_$*, log in $(PNR_DIR)/logs/views_sdc_$*.log"
	@env $(VIEW_ENV) VIEW_LEFS="$(GDS_LEFS)" VIEW_DEF=$(FINAL_DEF) \
	    VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    openroad -no_splash -no_init -threads 1 -exit flow/views_sdc.tcl > $(PNR_DIR)/logs/views_sdc_$*.log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/views_sdc_$*.log; echo "views: sdc_$* failed"; exit 1; }

$(VIEW_DIR)/hie.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	ln -f $< $@

$(VIEW_DIR)/hie.v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/sensor/%: $(SENSOR_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# checks of the views: the abstract read into an empty top, the GDS against
# the DEF, the plain SDC read back in the timer alone against sign-off's
# slack, and a wrapper timed on each model against the flat layout
VIEW_CHECK = python3 signoff/scripts/view_checks.py
VIEW_STA = sta -no_splash -threads 1 -exit
VIEW_CHECKS = manifest gds lef sdc_plain sdc_slack $(foreach corner,$(VIEW_CORNERS),liberty_$(corner))

view_manifest = $(VIEW_CHECK) manifest --manifest $(VIEW_DIR)/manifest.json --require gds lef liberty netlist spef sdc sensor
view_gds = $(VIEW_CHECK) gds --gds $(VIEW_DIR)/hie.gds --def $(FINAL_DEF)
view_lef = $(VIEW_CHECK) lef --dump $(VIEW_CHECK_DIR)/lef/lef_dump.tsv --def $(FINAL_DEF)
view_sdc_plain = $(VIEW_CHECK) sdc-plain $(VIEW_SDCS)
view_sdc_slack = $(VIEW_CHECK) sdc-slack --signoff $(VIEW_SIGNOFF)/report.json \
	--figures $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/slack_$(mode)_$(corner).tsv))
view_liberty = $(VIEW_CHECK) liberty --corner $(1) --flat $(VIEW_CHECK_DIR)/ports_flat_$(1).tsv \
	--model $(VIEW_CHECK_DIR)/ports_model_$(1).tsv
$(foreach corner,$(VIEW_CORNERS),$(eval view_liberty_$(corner) = $(call view_liberty,$(corner))))

VIEW_CHECK_INPUTS = $(VIEW_CHECK_DIR)/lef/lef_dump.tsv \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/slack_$(mode)_$(corner).tsv)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/ports_model_$(corner).tsv)

# every check runs, each with its log, and the target fails if any did
views-check: $(VIEW_DIR)/manifest.json $(VIEW_CHECK_INPUTS)
	@failed=""; \
	$(foreach check,$(VIEW_CHECKS),echo "views: check $(check)"; \
	    if $(view_$(check)) > $(VIEW_CHECK_DIR)/$(check).log 2>&1; then grep -v ': pass$$' $(VIEW_CHECK_DIR)/$(check).log | head -n 30; \
	        tail -n 1 $(VIEW_CHECK_DIR)/$(check).log; \
	    else tail -n 25 $(VIEW_CHECK_DIR)/$(check).log; failed="$$failed $(check)"; fi;) \
	if [[ -n "$$failed" ]]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed"

# the abstract in an empty top of the layout tool
$(VIEW_CHECK_DIR)/%/lef_dump.tsv: flow/views_lef.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CHECK_DIR=$(@D) VIEW_LEF=$(VIEW_LEF) \
	    $(LAYPNR) -threads 1 -exit flow/views_lef.tcl > $(@D)/lef.log 2>&1 || { tail -n 20 $(@D)/lef.log; exit 1; }

$(VIEW_CHECK_DIR)/lef/lef_dump.tsv: private VIEW_LEF = $(VIEW_DIR)/hie.lef
$(VIEW_CHECK_DIR)/lef/lef_dump.tsv: $(VIEW_DIR)/hie.lef

# the timer alone on the hand-off netlist, SPEF and plain SDC; the
# functional mode also gives each port's worst paths
$(VIEW_CHECK_DIR)/slack_%.tsv: flow/views_timing.tcl flow/views_ports.tcl flow/views_libs.tcl $(VIEW_DIR)/hie_%.sdc \
		$(VIEW_DIR)/hie.v $(VIEW_DIR)/hie_ss.spef
	@mkdir -p $(@D)
	@echo "views: timing of $*, log in $(VIEW_CHECK_DIR)/timing_$*.log"
	@env $(VIEW_ENV) VIEW_CHECK_DIR=$(@D) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    VIEW_NETLIST=$(VIEW_DIR)/hie.v VIEW_SPEF=$(VIEW_DIR)/hie_$(word 2,$(subst _, ,$*)).spef \
	    VIEW_SDC=$(VIEW_DIR)/hie_$*.sdc VIEW_PORT_TABLE=$(if $(filter func_%,$*),$(@D)/ports_flat_$(word 2,$(subst _, ,$*)).tsv) \
	    $(VIEW_STA) flow/views_timing.tcl > $(VIEW_CHECK_DIR)/timing_$*.log 2>&1 \
	    || { tail -n 20 $(VIEW_CHECK_DIR)/timing_$*.log; exit 1; }

$(VIEW_CHECK_DIR)/ports_flat_%.tsv: $(VIEW_CHECK_DIR)/slack_func_%.tsv ;

$(VIEW_CHECK_DIR)/hie_wrapper.v: signoff/scripts/view_checks.py $(VIEW_DIR)/hie.v
	@mkdir -p $(@D)
	$(VIEW_CHECK) wrapper --netlist $(VIEW_DIR)/hie.v --out $@

# a wrapper timed on one corner's model, with the flat timing's port delays
define view_wrapper
	@echo "views: wrapper on $(1), log in $(VIEW_CHECK_DIR)/wrapper_$(2).log"
	@env $(VIEW_ENV) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) VIEW_CORNER=$(3) VIEW_LIB=$(1) VIEW_WRAPPER=$(VIEW_CHECK_DIR)/hie_wrapper.v \
	    VIEW_SDC=$(VIEW_DIR)/hie_func_$(3).sdc VIEW_FLAT_PORTS=$(VIEW_CHECK_DIR)/ports_flat_$(3).tsv VIEW_PORTS_OUT=$(4) \
	    $(VIEW_STA) flow/views_wrapper.tcl > $(VIEW_CHECK_DIR)/wrapper_$(2).log 2>&1 \
	    || { tail -n 20 $(VIEW_CHECK_DIR)/wrapper_$(2).log; exit 1; }
endef

$(VIEW_CHECK_DIR)/ports_model_%.tsv: flow/views_wrapper.tcl flow/views_ports.tcl $(VIEW_DIR)/hie_%.lib \
		$(VIEW_CHECK_DIR)/hie_wrapper.v $(VIEW_CHECK_DIR)/ports_flat_%.tsv $(VIEW_DIR)/hie_func_%.sdc
	$(call view_wrapper,$(VIEW_DIR)/hie_$*.lib,$*,$*,$@)

# Each check on a bad input must fail with the line given: the abstract with
# a pin moved and a layer opened, a GDS with a macro cell drawn in and one
# macro gone, an SDC that sources a helper, the plain SDC with a smaller
# uncertainty read back, the fast model timed against the slow flat layout,
# the slow model with the arcs of four pins moved by 6 ps, and a manifest
# whose file has changed.
VIEW_BAD = $(VIEW_CHECK_DIR)/bad
VIEW_CASES = tests/cases/views_bad
VIEW_SPOIL = python3 $(VIEW_CASES)/spoil.py

bad_view_manifest = $(VIEW_CHECK) manifest --manifest $(VIEW_CASES)/manifest.json
expect_view_manifest = hie.lef is not the file that the manifest lists
bad_view_gds = $(VIEW_CHECK) gds --gds $(VIEW_BAD)/hie.gds --def $(FINAL_DEF)
expect_view_gds = fakeram7_2048x39 is placed 8 times
bad_view_lef = $(VIEW_CHECK) lef --dump $(VIEW_BAD)/lef/lef_dump.tsv --def $(FINAL_DEF)
expect_view_lef = M6 carries wires of the block
bad_view_sdc_plain = $(VIEW_CHECK) sdc-plain $(VIEW_CASES)/helper.sdc
expect_view_sdc_plain = 'source' is not plain SDC
bad_view_sdc_slack = $(VIEW_CHECK) sdc-slack --signoff $(VIEW_SIGNOFF)/report.json --figures $(VIEW_BAD)/slack_func_ss.tsv
expect_view_sdc_slack = func SS setup is [-+]
bad_view_liberty = $(VIEW_CHECK) liberty --corner ss --flat $(VIEW_CHECK_DIR)/ports_flat_ss.tsv \
	--model $(VIEW_BAD)/ports_model_ss.tsv
expect_view_liberty = liberty ss: FAIL
bad_view_liberty_shift = $(VIEW_CHECK) liberty --corner ss --flat $(VIEW_CHECK_DIR)/ports_flat_ss.tsv \
	--model $(VIEW_BAD)/ports_model_shifted_ss.tsv
expect_view_liberty_shift = liberty ss: FAIL, 5 problem(s)
VIEW_BAD_CHECKS = manifest gds lef sdc_plain sdc_slack liberty liberty_shift

views-check-bad: $(VIEW_BAD)/hie.gds $(VIEW_BAD)/lef/lef_dump.tsv $(VIEW_BAD)/slack_func_ss.tsv $(VIEW_BAD)/ports_model_ss.tsv \
		$(VIEW_BAD)/ports_model_shifted_ss.tsv
	@wrong=""; \
	$(foreach check,$(VIEW_BAD_CHECKS),\
	    if $(bad_view_$(check)) > $(VIEW_BAD)/$(check).log 2>&1; then wrong="$$wrong $(check)"; \
	    elif ! grep -q -e "$(expect_view_$(check))" $(VIEW_BAD)/$(check).log; then wrong="$$wrong $(check)"; \
	    else echo "views: $(check) rejects its bad input:"; tail -n 3 $(VIEW_BAD)/$(check).log | sed 's/^/    /'; fi;) \
	if [[ -n "$$wrong" ]]; then echo "view checks that pass a bad input or fail it for another reason:$$wrong"; exit 1; fi

$(VIEW_BAD)/hie.gds: $(VIEW_CASES)/spoil.py $(VIEW_DIR)/hie.gds
	@mkdir -p $(@D)
	$(VIEW_SPOIL) gds --in $(VIEW_DIR)/hie.gds --out $@

$(VIEW_BAD)/hie.lef: $(VIEW_CASES)/spoil.py $(VIEW_DIR)/hie.lef
	@mkdir -p $(@D)
	$(VIEW_SPOIL) lef --in $(VIEW_DIR)/hie.lef --out $@

$(VIEW_BAD)/lef/lef_dump.tsv: private VIEW_LEF = $(VIEW_BAD)/hie.lef
$(VIEW_BAD)/lef/lef_dump.tsv: $(VIEW_BAD)/hie.lef

$(VIEW_BAD)/hie_func_ss.sdc: $(VIEW_CASES)/spoil.py $(VIEW_DIR)/hie_func_ss.sdc
	@mkdir -p $(@D)
	$(VIEW_SPOIL) sdc --in $(VIEW_DIR)/hie_func_ss.sdc --out $@

$(VIEW_BAD)/slack_func_ss.tsv: flow/views_timing.tcl $(VIEW_BAD)/hie_func_ss.sdc $(VIEW_DIR)/hie.v $(VIEW_DIR)/hie_ss.spef
	@echo "views: timing of the spoiled SDC, log in $(VIEW_BAD)/timing_func_ss.log"
	@env $(VIEW_ENV) VIEW_CHECK_DIR=$(VIEW_BAD) VIEW_MODE=func VIEW_CORNER=ss VIEW_NETLIST=$(VIEW_DIR)/hie.v \
	    VIEW_SPEF=$(VIEW_DIR)/hie_ss.spef VIEW_SDC=$(VIEW_BAD)/hie_func_ss.sdc \
	    $(VIEW_STA) flow/views_timing.tcl > $(VIEW_BAD)/timing_func_ss.log 2>&1 \
	    || { tail -n 20 $(VIEW_BAD)/timing_func_ss.log; exit 1; }

$(VIEW_BAD)/ports_model_ss.tsv: flow/views_wrapper.tcl $(VIEW_DIR)/hie_ff.lib $(VIEW_CHECK_DIR)/hie_wrapper.v \
		$(VIEW_CHECK_DIR)/ports_flat_ss.tsv
	@mkdir -p $(@D)
	$(call view_wrapper,$(VIEW_DIR)/hie_ff.lib,bad_ff_on_ss,ss,$@)

# rec_valid and rst_n 6 ps optimistic in setup, prb_ready 6 ps pessimistic in
# hold and rsp_valid 6 ps late at both edges: five port checks just past the
# bound
$(VIEW_BAD)/hie_shifted_ss.lib: tests/cases/views_model_bad/spoil.py $(VIEW_DIR)/hie_ss.lib
	@mkdir -p $(@D)
	python3 tests/cases/views_model_bad/spoil.py --in $(VIEW_DIR)/hie_ss.lib --out $@

$(VIEW_BAD)/ports_model_shifted_ss.tsv: flow/views_wrapper.tcl $(VIEW_BAD)/hie_shifted_ss.lib $(VIEW_CHECK_DIR)/hie_wrapper.v \
		$(VIEW_CHECK_DIR)/ports_flat_ss.tsv
	$(call view_wrapper,$(VIEW_BAD)/hie_shifted_ss.lib,bad_shifted_ss,ss,$@)
