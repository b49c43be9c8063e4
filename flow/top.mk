TOP := $(BUILD)/mda_top
TOP_THREADS := 6
TOP_VT ?= LVT RVT
TOP_SDC ?= constraints/mda_top.sdc
TOP_RTL_LIST ?= rtl/top.f
TOP_RTL = $(filter-out +% -%,$(shell sed -e 's@//.*@@' $(SLICE_RTL_LIST) $(TOP_RTL_LIST) 2>/dev/null)) $(wildcard rtl/*.vh)
SLICE_VIEWS_DIR ?= $(SLICE)/views
TOP_PLACE_VIEWS ?= $(SLICE_VIEWS_DIR)
TOP_LAYOUT = flow/mda_top/setup.tcl flow/mda_top/floorplan.tcl flow/mda_top/pdn.tcl flow/mda_top/pins.tcl flow/mda_top/scan.tcl
TOP_SDC_MODES = $(TOP_SDC:.sdc=_func.sdc) $(TOP_SDC:.sdc=_shift.sdc)

TOP_ENV = FLOW_BLOCK=mda_top FLOW_DIR=$(TOP) TECH_DIR=$(TECH) FLOW_THREADS=$(TOP_THREADS) \
	FLOW_SDC=$(TOP_SDC) FLOW_VT="$(TOP_VT)" SLICE_VIEWS=$(SLICE_VIEWS_DIR)

# placement may read other timing views of the slice than the tree and the route
TOP_PLACE_ENV = $(TOP_ENV) SLICE_VIEWS=$(TOP_PLACE_VIEWS)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad

# synthesis, the slice a black box declared by its own sources

synth-top: $(TOP)/synth/mda_top.v

$(TOP)/synth/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL_LIST) $(TOP_RTL_LIST) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOP_VT))

$(TOP)/synth/files.f: $(SLICE_RTL_LIST) $(TOP_RTL_LIST)
	@mkdir -p $(@D)
	@{ echo +incdir+rtl; cat $^; } > $@

$(TOP)/synth/mda_top.v: $(TOP)/synth/inputs.sha $(TOP)/synth/files.f $(TECH)/tech.done $(SLICE_VIEWS_DIR)/mda_slice_SS.lib
	$(call logged,env SYNTH_DIR=$(@D) TECH_DIR=$(TECH) FLOW_THREADS=$(TOP_THREADS) SYNTH_VT="$(TOP_VT)" \
		SYNTH_MACRO_LIBS=$(SLICE_VIEWS_DIR)/mda_slice_SS.lib SYNTH_FILES=$(@D)/files.f SYNTH_BLACKBOXES=mda_slice \
		SYNTH_RESETS="core_rst_n axi_rst_n tod_rst_n" SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN) mda_top,$(@D)/synth.log)
	@mkdir -p $(TOP)/summary
	@awk '{value[$$1] = $$2} END {printf "%-10s %-10s cells %6d  area %8.1f um2  util     -    wns %7.1f ps  tns %10.1f ps (estimate)\n", \
		"mda_top", "1_synth", value["cells"], value["area_um2"], value["wns_ps"], value["tns_ps"]}' \
		$(@D)/report.txt > $(TOP)/summary/1_synth.txt
	@cat $(TOP)/summary/*.txt > $(TOP)/summary.txt
	@cat $(@D)/report.txt

# floorplan and placement against the slice's views

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

$(TOP)/2_floorplan.sha: FORCE
	$(call content_stamp,flow/stages/floorplan.tcl $(LAYOUT_LIB) $(TOP_LAYOUT) $(TOP_SDC),$(TOP_VT))

$(TOP)/2_floorplan.odb: $(TOP)/synth/mda_top.v $(TOP)/2_floorplan.sha $(SLICE_VIEWS)
	$(call logged,env $(TOP_PLACE_ENV) $(LAYOUT_RUN) flow/stages/floorplan.tcl,$(TOP)/logs/2_floorplan.log)
	@cat $(TOP)/summary.txt

# the top's own placement stage until the library's stitches a given port range
$(TOP)/3_place.sha: FORCE
	$(call content_stamp,flow/mda_top/place.tcl $(LAYOUT_LIB) $(LAYOUT_HOOKS) $(TOP_LAYOUT) $(TOP_SDC) $(TOP_SDC_MODES),$(TOP_VT))

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/3_place.sha
	$(call logged,env $(TOP_PLACE_ENV) $(LAYOUT_RUN) flow/mda_top/place.tcl,$(TOP)/logs/3_place.log)
	@cat $(TOP)/summary.txt

# clock tree and setup repair, then hold at the fast corner under the func and the shift set

cts-top: $(TOP)/4_cts.odb

$(TOP)/4_cts.sha: FORCE
	$(call content_stamp,flow/mda_top/cts.tcl flow/mda_top/clock.tcl flow/mda_top/hold.tcl $(LAYOUT_LIB) $(LAYOUT_HOOKS) $(TOP_LAYOUT) $(TOP_SDC) $(TOP_SDC_MODES),$(TOP_VT))

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP)/4_cts.sha
	$(call logged,env $(TOP_ENV) $(LAYOUT_RUN) flow/mda_top/cts.tcl,$(TOP)/logs/4_cts.log)
	$(call logged,env $(TOP_ENV) FLOW_STAGE=4_cts FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top/hold.tcl,$(TOP)/logs/4_cts_hold_func.log)
	$(call logged,env $(TOP_ENV) FLOW_STAGE=4_cts FLOW_MODE=shift $(LAYOUT_RUN) flow/mda_top/hold.tcl,$(TOP)/logs/4_cts_hold_shift.log)
	@cat $(TOP)/summary.txt

# global route with its repair, then the detailed route on it

grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_route.odb

$(TOP)/5_1_grt.sha: FORCE
	$(call content_stamp,flow/mda_top/route_global.tcl flow/mda_top/hold.tcl $(LAYOUT_LIB) $(LAYOUT_HOOKS) $(TOP_LAYOUT) $(TOP_SDC) $(TOP_SDC_MODES),$(TOP_VT))

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(TOP)/5_1_grt.sha
	$(call logged,env $(TOP_ENV) $(LAYOUT_RUN) flow/mda_top/route_global.tcl,$(TOP)/logs/5_1_grt.log)
	$(call logged,env $(TOP_ENV) FLOW_STAGE=5_1_grt FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top/hold.tcl,$(TOP)/logs/5_1_grt_hold_func.log)
	@cat $(TOP)/summary.txt

$(TOP)/5_route.sha: FORCE
	$(call content_stamp,flow/mda_top/route.tcl $(LAYOUT_LIB) $(TOP_LAYOUT) $(TOP_SDC) $(TOP_SDC_MODES),$(TOP_VT))

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb $(TOP)/5_route.sha
	$(call logged,env $(TOP_ENV) $(LAYOUT_RUN) flow/mda_top/route.tcl,$(TOP)/logs/5_route.log)
	@cat $(TOP)/summary.txt

# repair at both corners and modes on the routed database, and the router's last markers routed again;
# a second setup and route round takes the nets whose routed wires outgrew the first round's estimate

eco-top: $(TOP)/5_eco.odb

$(TOP)/5_eco.odb: $(TOP)/5_route.odb flow/mda_top/eco.tcl flow/lib/eco.tcl $(LAYOUT_HOOKS)
	$(call logged,env $(TOP_ENV) FLOW_ECO_STEP=hold FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top/eco.tcl,$(TOP)/logs/5_eco_hold_func.log)
	$(call logged,env $(TOP_ENV) FLOW_ECO_STEP=hold FLOW_MODE=shift $(LAYOUT_RUN) flow/mda_top/eco.tcl,$(TOP)/logs/5_eco_hold_shift.log)
	$(call logged,env $(TOP_ENV) FLOW_ECO_STEP=setup FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top/eco.tcl,$(TOP)/logs/5_eco_setup.log)
	$(call logged,env $(TOP_ENV) FLOW_ECO_STEP=route FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top/eco.tcl,$(TOP)/logs/5_eco_route.log)
	$(call logged,env $(TOP_ENV) FLOW_ECO_STEP=setup FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top/eco.tcl,$(TOP)/logs/5_eco_setup_again.log)
	$(call logged,env $(TOP_ENV) FLOW_ECO_STEP=route FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top/eco.tcl,$(TOP)/logs/5_eco_route_again.log)
	@cat $(TOP)/summary.txt

# final database, the GDS merged with the slices' and the memories' stand-ins, and a picture; the final
# stage takes the ECO's database where one was made

TOP_FINAL = $(TOP)/final
TOP_FINAL_SOURCE = $(if $(wildcard $(TOP)/5_eco.odb),5_eco,5_route)
SLICE_GDS ?= $(SLICE)/final/mda_slice.gds
TOP_LEFS = $(TECH)/lef/asap7_tech_1x_201209.lef $(wildcard $(TECH)/lef/asap7sc7p5t_*.lef) $(SLICE_VIEWS_DIR)/mda_slice.lef
CELL_GDS = $(foreach vt,$(TOP_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_220121a.gds)

final-top: $(TOP_FINAL)/mda_top.gds $(TOP_FINAL)/mda_top.png

$(TOP_FINAL)/mda_top.def: $(TOP)/$(TOP_FINAL_SOURCE).odb flow/mda_top/final.tcl
	$(call logged,env $(TOP_ENV) FLOW_FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(LAYOUT_RUN) flow/mda_top/final.tcl,$(TOP)/logs/6_final.log)
	@cat $(TOP)/summary.txt

$(TOP_FINAL)/mda_top.gds: $(TOP_FINAL)/mda_top.def $(SLICE_GDS) flow/mda_top/merge_gds.py
	$(call logged,klayout -zz -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$< \
		-rd lefs="$(abspath $(TOP_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd slice_gds=$(SLICE_GDS) \
		-rd black_box_patterns="fakeregfile_*" -rd gds=$@ -r flow/mda_top/merge_gds.py,$(TOP)/logs/6_merge.log)
	@tail -1 $(TOP)/logs/6_merge.log

$(TOP_FINAL)/mda_top.png: $(TOP_FINAL)/mda_top.def flow/mda_top/picture.tcl
	$(call logged,env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
		openroad -no_init -exit flow/mda_top/picture.tcl,$(TOP)/logs/6_picture.log)

# floorplan and scan targets on each placed level

CHECK_LEFS = $(TECH)/lef/asap7_tech_1x_201209.lef $(wildcard $(TECH)/lef/asap7sc7p5t_*.lef) \
	$(TECH)/lef/fakeregfile_128x64.lef $(TECH)/lef/fakeregfile_64x64.lef
CHECK_RUN = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top

# release 1.0's slice leaves the top fewer M6 tracks than a third, which release 1.2 gives on the revised slice
CHECK_RELEASE10 = CHECK_SKIP="m6_reservation met by release 1.2 (make check-floorplan-m6), failed here (make check-floorplan-m6-bad)"

check-floorplan-slice: $(SLICE)/3_place.odb
	env $(CHECK_RELEASE10) CHECK_PENDING=signoff/pending CHECK_LEVEL=mda_slice CHECK_DEF=$(SLICE)/3_place.def CHECK_FLOORPLAN_DEF=$(SLICE)/2_floorplan.def \
		CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/mda_slice/setup.tcl $(CHECK_RUN)

check-floorplan-top: $(TOP)/3_place.odb $(SLICE)/3_place.odb
	env $(CHECK_RELEASE10) CHECK_PENDING=signoff/pending CHECK_LEVEL=mda_top CHECK_DEF=$(TOP)/3_place.def CHECK_BLOCK_DEF=$(SLICE)/3_place.def \
		CHECK_LEFS="$(CHECK_LEFS) $(SLICE_VIEWS_DIR)/mda_slice.lef" CHECK_SETTINGS=flow/mda_top/setup.tcl $(CHECK_RUN)

# the check must fail on a floorplan that breaks its targets
check-floorplan-bad: $(TECH)/tech.done
	@mkdir -p $(TOP)/check_bad
	@if env CHECK_LEVEL=mda_top CHECK_DEF=tests/cases/floorplan_bad/top.def \
		CHECK_BLOCK_DEF=tests/cases/floorplan_bad/slice.def \
		CHECK_LEFS="$(CHECK_LEFS) tests/cases/floorplan_bad/slice.lef" \
		CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl $(CHECK_RUN) > $(TOP)/check_bad/check.log 2>&1; then \
		cat $(TOP)/check_bad/check.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -E 'PASS|FAIL' $(TOP)/check_bad/check.log
	@for item in channels keepouts pin_sides orientation chains routing_layers m6_reservation slvt placed_cells srams; do \
		grep -q "^$$item .*FAIL$$" $(TOP)/check_bad/check.log || { echo "check-floorplan-bad: $$item not failed"; exit 1; }; \
	done
	@grep -q "^placed_cells  *[0-9]* = .*(plan [0-9]* +- [0-9]*%, requirements' estimate about [0-9]*)" $(TOP)/check_bad/check.log || \
		{ echo "check-floorplan-bad: placed_cells failed without counting"; exit 1; }
	@echo "check-floorplan-bad: every item failed as it should"
