PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_VT ?= $(SYNTH_VT)
PNR_NETLIST ?= $(SYNTH_DIR)/hie.v
PNR_SDC ?= constraints/func.sdc flow/place.sdc
PLACE_DENSITY ?= 0.65
LAYPNR ?= laypnr

PLACED_DEF = $(PNR_DIR)/hie_placed.def
PLACED_NETLIST = $(PNR_DIR)/hie_placed.v
LAYOUT_PICTURE = doc/layout.png

# messages that --no-guess lets pass:
#   STA-1140  the SRAM and sensor views serve both corners, so they are read twice
#   STA-1122  the kit's FF SIMPLE library lacks an arc group of its XOR and XNOR cells
#   STA-1556  commands that name no corner time at the first one, SS
PNR_ALLOW ?= STA-1140,STA-1122,STA-1556

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) \
	PNR_SDC="$(PNR_SDC)" PNR_VT="$(PNR_VT)" SENSOR_LEF=$(SENSOR_LEF) \
	SENSOR_LIB_SS=$(SENSOR_DIR)/thermal_sensor_ss.lib SENSOR_LIB_FF=$(SENSOR_DIR)/thermal_sensor_ff.lib \
	PLACE_DENSITY=$(PLACE_DENSITY) HOOK_DIR=tools/hooks

# every stage also depends on the shared set-up, the constraints and the hooks
PNR_COMMON = flow/common.tcl $(PNR_SDC) constraints/hie.sdc $(wildcard tools/hooks/*.tcl)

# one stage: laypnr on flow/STAGE.tcl, stopping on any constraint that matches
# nothing, any gap that check_setup finds and anything else it would guess
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout: $(1), log in $(PNR_DIR)/logs/$(1).log"
	@env $(PNR_ENV) $(LAYPNR) -threads $(PNR_THREADS) --no-guess --allow $(PNR_ALLOW) \
	    -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/logs/$(1).log; echo "layout stage $(1) failed"; exit 1; }
	@grep -h -E '^scan:|LPN-0001' $(PNR_DIR)/logs/$(1).log || true
endef

.PHONY: floorplan place layout-picture check-floorplan check-floorplan-case

floorplan: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/reports/summary.txt

$(PNR_DIR)/floorplan/floorplan_generated.tcl: flow/floorplan.py flow/floorplan.toml flow/pdn.tcl $(PNR_NETLIST) $(SENSOR_LEF)
	python3 flow/floorplan.py --netlist $(PNR_NETLIST) --platform $(PLATFORM_DIR) \
	    --sensor-lef $(SENSOR_LEF) --out $(PNR_DIR)/floorplan

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(PNR_DIR)/floorplan/floorplan_generated.tcl $(PNR_COMMON)
	$(call pnr_stage,floorplan)

$(PNR_DIR)/2_pdn.odb: flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb $(PNR_COMMON)
	$(call pnr_stage,pdn)

$(PNR_DIR)/3_scan.odb: flow/scan_swap.tcl flow/scan.tcl $(PNR_DIR)/2_pdn.odb $(PNR_COMMON)
	$(call pnr_stage,scan_swap)

$(PNR_DIR)/4_gpl.odb: flow/global_place.tcl $(PNR_DIR)/3_scan.odb $(PNR_COMMON)
	$(call pnr_stage,global_place)

$(PNR_DIR)/5_stitch.odb: flow/scan_stitch.tcl flow/scan.tcl $(PNR_DIR)/4_gpl.odb $(PNR_COMMON)
	$(call pnr_stage,scan_stitch)

$(PNR_DIR)/6_resize.odb: flow/resize.tcl $(PNR_DIR)/5_stitch.odb $(PNR_COMMON)
	$(call pnr_stage,resize)

$(PNR_DIR)/7_dpl.odb: flow/detail_place.tcl $(PNR_DIR)/6_resize.odb $(PNR_COMMON)
	$(call pnr_stage,detail_place)

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/7_dpl.odb

$(PNR_DIR)/reports/summary.txt: flow/report.tcl $(PNR_DIR)/7_dpl.odb $(PNR_COMMON)
	$(call pnr_stage,report)
	cat $@

# the picture comes from the open GUI, which reads the DEF
layout-picture: $(PLACED_DEF) flow/picture.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) SENSOR_LEF=$(SENSOR_LEF) PICTURE_DEF=$(PLACED_DEF) \
	    PICTURE_PNG=$(abspath $(LAYOUT_PICTURE)) PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -no_splash -gui flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }
	ls -l $(LAYOUT_PICTURE)

# the placed design against the floorplan and scan targets, after a known bad
# case that the check must reject
check-floorplan: check-floorplan-case $(PLACED_DEF)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --platform $(PLATFORM_DIR) --sensor-lef $(SENSOR_LEF) \
	    --floorplan $(PNR_DIR)/floorplan/floorplan.json --flow-dir flow

check-floorplan-case:
	python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/hie_bad.def --platform $(PLATFORM_DIR) \
	    --sensor-lef $(SENSOR_LEF) --floorplan tests/cases/floorplan_bad/floorplan.json --flow-dir flow \
	    --expect-fail tests/cases/floorplan_bad/expected.txt
