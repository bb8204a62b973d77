PNR_DIR ?= build/pnr
PNR_THREADS ?= 6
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

# every stage also depends on the shared set-up, the constraints and the
# placement hooks; the stages after placement add their own hooks
PLACE_HOOKS = $(addprefix tools/hooks/,floorplan.tcl pdn.tcl scan_swap.tcl global_place.tcl scan_stitch.tcl resize.tcl detail_place.tcl report.tcl)
PNR_COMMON = flow/common.tcl $(PNR_SDC) constraints/hie.sdc $(PLACE_HOOKS)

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

.PHONY: floorplan place layout-picture layout-picture-routed layout-picture-summary check-floorplan check-floorplan-case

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

$(PNR_DIR)/5_stitch.odb: flow/scan_stitch.tcl flow/scan.tcl flow/spares.tcl $(PNR_DIR)/4_gpl.odb $(PNR_COMMON)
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

# clock tree to GDS. Routing runs on more threads than the other stages.
ROUTE_THREADS ?= 7
FINAL_DEF = $(PNR_DIR)/hie_final.def
FINAL_NETLIST = $(PNR_DIR)/hie_final.v
FINAL_GDS = $(PNR_DIR)/hie.gds
VIEW_DIR = $(PNR_DIR)/views
TREE_COMMON = flow/tree.tcl $(PNR_COMMON)

.PHONY: clock-tree route final gds views

clock-tree: $(PNR_DIR)/9_repair.odb
route: $(PNR_DIR)/11_route.odb
final: $(PNR_DIR)/13_final.odb
gds: $(FINAL_GDS)

$(PNR_DIR)/8_cts.odb: flow/clock_tree.tcl tools/hooks/clock_tree.tcl tools/hooks/clock_tree_options.tcl $(PNR_DIR)/7_dpl.odb $(TREE_COMMON)
	$(call pnr_stage,clock_tree)

$(PNR_DIR)/8_order.odb: flow/scan_order.tcl flow/scan.tcl $(PNR_DIR)/8_cts.odb $(TREE_COMMON)
	$(call pnr_stage,scan_order)

$(PNR_DIR)/9_repair.odb: flow/tree_repair.tcl tools/hooks/tree_repair.tcl $(PNR_DIR)/8_order.odb $(TREE_COMMON)
	$(call pnr_stage,tree_repair)

$(PNR_DIR)/10_grt.odb: flow/global_route.tcl tools/hooks/global_route.tcl tools/hooks/global_route_options.tcl $(PNR_DIR)/9_repair.odb $(TREE_COMMON)
	$(call pnr_stage,global_route)

# The router reads the kit's density rules for M5 and Pad but has no step
# that holds them (DRT-9890); fill, not routing, answers to them. The kit has
# no antenna rules, which the repair after routing reports as ANT-9700.
$(PNR_DIR)/11_route.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/11_route.odb: private PNR_ALLOW := $(PNR_ALLOW),DRT-9890,ANT-9700
$(PNR_DIR)/12_fill.odb $(PNR_DIR)/13_final.odb: private PNR_ALLOW := $(PNR_ALLOW),DRT-9890
$(PNR_DIR)/11_route.odb: flow/detail_route.tcl tools/hooks/detail_route.tcl tools/hooks/detail_route_repair.tcl $(PNR_DIR)/10_grt.odb $(TREE_COMMON)
	$(call pnr_stage,detail_route)

$(PNR_DIR)/12_fill.odb: flow/fill.tcl tools/hooks/fill.tcl $(PNR_DIR)/11_route.odb $(TREE_COMMON)
	$(call pnr_stage,fill)

$(PNR_DIR)/13_final.odb: flow/final.tcl tools/hooks/final.tcl tools/hooks/final_reports.tcl $(PNR_DIR)/12_fill.odb $(TREE_COMMON)
	$(call pnr_stage,final)
	cat $(PNR_DIR)/reports/final_summary.txt

$(FINAL_DEF) $(FINAL_NETLIST): $(PNR_DIR)/13_final.odb

# the cells' own layouts from the platform; the SRAMs and the sensor have none
# and stay empty cells
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	$(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(abspath $(SENSOR_LEF))
GDS_CELLS = $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

$(FINAL_GDS): flow/gds_merge.py $(FINAL_DEF) $(PNR_DIR)/13_final.odb
	klayout -zz -r flow/gds_merge.py -rd def_path=$(FINAL_DEF) -rd out_path=$@.tmp -rd top_name=hie \
	    -rd tech_path=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_paths="$(GDS_LEFS)" -rd cell_paths="$(GDS_CELLS)" \
	    -rd empty_pattern='fakeram.*|thermal_sensor' > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	grep '^gds:' $(PNR_DIR)/logs/gds.log

# hand-off views and their checks: tools/views.mk

# the routed design, every signal layer shown, from the final DEF
ROUTED_PICTURE = doc/layout_routed.png
layout-picture-routed: $(FINAL_DEF) flow/picture.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) SENSOR_LEF=$(SENSOR_LEF) PICTURE_DEF=$(FINAL_DEF) \
	    PICTURE_PNG=$(abspath $(ROUTED_PICTURE)) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    timeout 900 openroad -no_splash -gui flow/picture.tcl > $(PNR_DIR)/logs/picture_routed.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/picture_routed.log; exit 1; }
	ls -l $(ROUTED_PICTURE)

# the README's picture: macros, the sensor and its halo, cell density and
# the clock wires of the final layout
SUMMARY_PICTURE = doc/layout_summary.png
layout-picture-summary: $(FINAL_DEF) flow/picture.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) SENSOR_LEF=$(SENSOR_LEF) PICTURE_DEF=$(FINAL_DEF) \
	    PICTURE_PNG=$(abspath $(SUMMARY_PICTURE)) PICTURE_WIDTH=640 PICTURE_STYLE=summary QT_QPA_PLATFORM=offscreen \
	    timeout 900 openroad -no_splash -gui flow/picture.tcl > $(PNR_DIR)/logs/picture_summary.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/picture_summary.log; exit 1; }
	ls -l $(SUMMARY_PICTURE)
