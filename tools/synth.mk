PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM = $(PLATFORM_DIR)/lib/NLDM

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_VT ?= RVT LVT SLVT
TRACKER_DEPTH ?=

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SENSOR_DIR = macros/thermal_sensor
SENSOR_LIB = $(SENSOR_DIR)/thermal_sensor_ss.lib
SENSOR_LEF = $(SENSOR_DIR)/thermal_sensor.lef
RAMS = fakeram_256x128 fakeram7_2048x39 fakeram7_256x256

# RVT first: the first library read sets the units (ps, fF)
KIT_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(SENSOR_LIB) $(foreach ram,$(RAMS),$(NLDM)/$(ram).lib)

export PLATFORM_DIR

.PHONY: synth equiv-synth equiv-place

synth: $(SYNTH_DIR)/hie.v

# the core period can be moved with a copy of the constraints (make speed-sdc)
SYNTH_SDC ?= constraints/func.sdc

$(SYNTH_DIR)/hie.v: tools/synth.tcl design.json $(RTL_FILES) $(SYNTH_SDC) $(dir $(SYNTH_SDC))hie.sdc $(SENSOR_LIB) $(SENSOR_LEF)
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	env SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" \
	    KIT_LIBS="$(KIT_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SENSOR_LEF=$(SENSOR_LEF) RAMS="$(RAMS)" \
	    TRACKER_DEPTH="$(TRACKER_DEPTH)" RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synthesis failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt
	awk '$$1 == "SL" && $$3 + 0 > 25 { print "synthesis: SLVT share " $$3 " is over 25%"; exit 1 }' $(SYNTH_DIR)/counts.txt

# equivalence of a netlist with the RTL; the placed one has scan and loses scan_out
EQCHECK = python3 tools/eqcheck/run.py --libs "$(KIT_LIBS) $(MACRO_LIBS)" --rtl "$(RTL_FILES)" \
	--stages $(SYNTH_DIR)/stages --depth "$(TRACKER_DEPTH)"

equiv-synth: $(SYNTH_DIR)/hie.v
	$(EQCHECK) --netlist $< --work build/equiv/synth

# the layout's include names the placed netlist after this file is read
.SECONDEXPANSION:
equiv-place: $$(PLACED_NETLIST)
	$(EQCHECK) --netlist $(PLACED_NETLIST) --work build/equiv/place --scan
