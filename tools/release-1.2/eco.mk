# Release 1.2: a metal-only change on release 1.1's routed layout. The base
# is built by the rules above and is not edited; the change is made in a
# copy of its final DEF, on the spare cells.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_PATCHES = eco/rtl.patch eco/tb.patch

# final DEF of release 1.1's release run (runs/release-rebuilds.rst)
ECO_BASE_SHA256 = e60e3479846c0722e2290c21985acf9d01dbf0a7cfc6151b2a5525d4d03a53fc

ECO_DEF = $(ECO_PNR_DIR)/hie_final.def
ECO_NETLIST = $(ECO_PNR_DIR)/hie_final.v
ECO_GDS = $(ECO_PNR_DIR)/hie.gds

.PHONY: eco-src eco-synth eco eco-masks eco-timing-base eco-views eco-views-check eco-views-check-bad

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_DIR)/hie.v
eco: $(ECO_GDS) $(ECO_NETLIST) eco-masks

# the patched copy of the RTL and testbench, with its own design file
$(ECO_SRC)/design.json: eco/apply.py $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*/*)
	python3 eco/apply.py --out $(ECO_SRC) $(ECO_PATCHES)

# the patched RTL synthesized as the base was; sign-off's equivalence
# compares the changed layout's netlist with it
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

$(ECO_SYNTH_DIR)/hie.v: tools/synth.tcl $(ECO_SRC)/design.json constraints/func.sdc constraints/hie.sdc $(SENSOR_LIB) $(SENSOR_LEF)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	env SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" \
	    KIT_LIBS="$(KIT_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SENSOR_LEF=$(SENSOR_LEF) RAMS="$(RAMS)" \
	    TRACKER_DEPTH="$(TRACKER_DEPTH)" RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	    gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; echo "synthesis failed, see $(ECO_SYNTH_DIR)/synth.log"; exit 1; }
	cat $(ECO_SYNTH_DIR)/counts.txt

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) PNR_VT="$(PNR_VT)" PNR_SDC="$(PNR_SDC)" \
	SENSOR_LEF=$(SENSOR_LEF) SENSOR_LIB_SS=$(SENSOR_DIR)/thermal_sensor_ss.lib \
	SENSOR_LIB_FF=$(SENSOR_DIR)/thermal_sensor_ff.lib HOOK_DIR=tools/hooks

# one session of the layout tool on flow/SCRIPT.tcl
define eco_session
	@mkdir -p $(2)/logs
	@echo "eco: $(1), log in $(2)/logs/$(1).log"
	@env $(ECO_ENV) ECO_DIR=$(2) $(3) $(LAYPNR) -threads $(PNR_THREADS) --no-guess --allow $(PNR_ALLOW),DRT-9890$(4) \
	    -exit flow/$(1).tcl > $(2)/logs/$(1).log 2>&1 \
	    || { tail -n 30 $(2)/logs/$(1).log; echo "eco: $(1) failed"; exit 1; }
	@grep -h '^eco:' $(2)/logs/$(1).log || true
endef

# The change starts only from release 1.1's layout: a base that make built
# otherwise stops it before any edit.
$(ECO_PNR_DIR)/base.sha256: $(FINAL_DEF)
	@mkdir -p $(@D)
	@echo "$(ECO_BASE_SHA256)  $(FINAL_DEF)" > $@.tmp
	@sha256sum --check --quiet $@.tmp \
	    || { echo "eco: $(FINAL_DEF) is not the final DEF of release 1.1"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@echo "eco: the base final DEF is release 1.1's"

# New logic on spares, routed with every other net held. The scratch
# design has no timing views, so the global router routes without slack
# (GRT-0300, GRT-0301) and the detailed router is told so.
$(ECO_PNR_DIR)/scratch_routed.def $(ECO_PNR_DIR)/changed_nets.txt &: flow/eco_route.tcl flow/common.tcl \
		$(ECO_PNR_DIR)/base.sha256
	$(call eco_session,eco_route,$(ECO_PNR_DIR),ECO_BASE_DEF=$(FINAL_DEF),$(comma)GRT-0300$(comma)GRT-0301)

$(ECO_DEF): flow/eco_splice.py $(ECO_PNR_DIR)/scratch_routed.def $(ECO_PNR_DIR)/changed_nets.txt
	python3 flow/eco_splice.py --base $(FINAL_DEF) --scratch $(ECO_PNR_DIR)/scratch_routed.def \
	    --changed $(ECO_PNR_DIR)/changed_nets.txt --out $@.tmp
	mv $@.tmp $@

# database, netlist and timing of the changed layout
$(ECO_PNR_DIR)/13_final.odb $(ECO_NETLIST) &: flow/eco_final.tcl flow/tree.tcl tools/hooks/final.tcl $(ECO_DEF) $(PNR_COMMON)
	$(call eco_session,eco_final,$(ECO_PNR_DIR),ECO_DEF=$(ECO_DEF) ECO_SAVE=1 ECO_CHANGED=$(ECO_PNR_DIR)/changed_nets.txt)
	cat $(ECO_PNR_DIR)/reports/eco_summary.txt

# the base timed the same way, for the record
eco-timing-base: $(FINAL_DEF) $(ECO_PNR_DIR)/changed_nets.txt
	$(call eco_session,eco_final,$(ECO_DIR)/base_timing,ECO_DEF=$(FINAL_DEF) ECO_SAVE=0 ECO_CHANGED=$(ECO_PNR_DIR)/changed_nets.txt)
	cat $(ECO_DIR)/base_timing/reports/eco_summary.txt

$(ECO_GDS): flow/gds_merge.py $(ECO_DEF) $(ECO_PNR_DIR)/13_final.odb
	klayout -zz -r flow/gds_merge.py -rd def_path=$(ECO_DEF) -rd out_path=$@.tmp -rd top_name=hie \
	    -rd tech_path=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_paths="$(GDS_LEFS)" -rd cell_paths="$(GDS_CELLS)" \
	    -rd empty_pattern='fakeram.*|thermal_sensor' > $(ECO_PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	grep '^gds:' $(ECO_PNR_DIR)/logs/gds.log

# The change may touch only M1 to M4 and V1 to V3 of the GDS (layers 19, 21,
# 20, 25, 30, 35 and 40 of the kit's map) and no cell.
ECO_MASKS = 19/0 21/0 20/0 25/0 30/0 35/0 40/0

eco-masks: $(ECO_GDS) $(FINAL_GDS)
	python3 runs/gds_layers.py $(FINAL_GDS) $(ECO_GDS) --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    --allowed $(ECO_MASKS) > $(ECO_PNR_DIR)/reports/masks.txt \
	    || { cat $(ECO_PNR_DIR)/reports/masks.txt; exit 1; }
	grep -E '^(instances|  VIA|layers that differ|gds_layers)' $(ECO_PNR_DIR)/reports/masks.txt

# Hand-off views of release 1.2, by the rules of tools/views.mk on the
# changed layout. The layout's own files are made here and taken as they are.
ECO_VIEW_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) VIEW_SIGNOFF=build/signoff-eco \
	-o $(ECO_PNR_DIR)/13_final.odb -o $(ECO_DEF) -o $(ECO_NETLIST) -o $(ECO_GDS)

eco-views: $(ECO_GDS) $(ECO_NETLIST)
	$(ECO_VIEW_MAKE) views

eco-views-check: eco-views
	$(ECO_VIEW_MAKE) views-check

eco-views-check-bad: eco-views
	$(ECO_VIEW_MAKE) views-check-bad

# the change's nets over the cells around u_csr.reg_error, from the final DEF
CHANGE_PICTURE = doc/layout_change_1.2.png
.PHONY: eco-picture
eco-picture: $(ECO_DEF) $(ECO_PNR_DIR)/changed_nets.txt flow/picture.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) SENSOR_LEF=$(SENSOR_LEF) PICTURE_DEF=$(ECO_DEF) \
	    PICTURE_PNG=$(abspath $(CHANGE_PICTURE)) PICTURE_WIDTH=800 PICTURE_STYLE=change \
	    PICTURE_NETS=$(ECO_PNR_DIR)/changed_nets.txt PICTURE_AREA="150 284 182 314" QT_QPA_PLATFORM=offscreen \
	    timeout 900 openroad -no_splash -gui flow/picture.tcl > $(ECO_PNR_DIR)/logs/picture_change.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/logs/picture_change.log; exit 1; }
	ls -l $(CHANGE_PICTURE)
