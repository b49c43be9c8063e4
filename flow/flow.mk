BUILD ?= build
TECH := $(BUILD)/tech
SLICE := $(BUILD)/mda_slice

SLICE_THREADS := 6
SLICE_VT ?= LVT RVT
SLICE_SDC ?= constraints/mda_slice.sdc
SLICE_MODE_SDCS = $(SLICE_SDC:.sdc=_func.sdc) $(SLICE_SDC:.sdc=_shift.sdc)
SLICE_RTL_LIST ?= rtl/slice.f
SLICE_RTL = $(filter-out +% -%,$(shell sed -e 's@//.*@@' $(SLICE_RTL_LIST) 2>/dev/null)) $(wildcard rtl/*.vh)
SLICE_VIEW_SOURCE ?= 6_eco
MEMORY_LIBS = $(TECH)/lib/fakeregfile_128x64.lib $(TECH)/lib/fakeregfile_64x64.lib
LAYOUT_LIB = $(wildcard flow/lib/*.tcl)

SLICE_ENV = FLOW_BLOCK=mda_slice FLOW_DIR=$(SLICE) TECH_DIR=$(TECH) FLOW_THREADS=$(SLICE_THREADS) \
	FLOW_SDC=$(SLICE_SDC) FLOW_VT="$(SLICE_VT)"

.PHONY: tech synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice final-slice ir-slice views-slice abstract-bad FORCE

# a stamp that changes only with the bytes of its inputs and the settings,
# so that a stage is redone on a change of content, not of a file's time
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a step into its log, and show the log's end if it fails
define logged
	@mkdir -p $(dir $(2))
	@echo '$(1) -> $(2)'
	@$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# technology

tech: $(TECH)/tech.done

$(TECH)/inputs.sha: FORCE
	$(call content_stamp,flow/tech/setup.tcl,$(FLOW_HOME))

$(TECH)/tech.done: $(TECH)/inputs.sha
	$(call logged,tclsh flow/tech/setup.tcl $(TECH),$(TECH)/setup.log)
	@tail -1 $(TECH)/setup.log
	@touch $@

# synthesis

synth-slice: $(SLICE)/synth/mda_slice.v

$(SLICE)/synth/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL_LIST) $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SLICE_VT))

$(SLICE)/synth/mda_slice.v: $(SLICE)/synth/inputs.sha $(TECH)/tech.done
	$(call logged,env SYNTH_DIR=$(@D) TECH_DIR=$(TECH) FLOW_THREADS=$(SLICE_THREADS) SYNTH_VT="$(SLICE_VT)" \
		SYNTH_MACRO_LIBS="$(MEMORY_LIBS)" SYNTH_FILES=$(SLICE_RTL_LIST) SYNTH_BLACKBOXES= SYNTH_RESETS=core_rst_n SYNTH_SDC=$(SLICE_SDC) \
		$(SYNTH_RUN) mda_slice,$(@D)/synth.log)
	@mkdir -p $(SLICE)/summary
	@awk '{value[$$1] = $$2} END {printf "%-10s %-11s cells %6d  area %8.1f um2  util     -    wns %7.1f ps  tns          - ps (estimate)\n", \
		"mda_slice", "1_synth", value["cells"], value["area_um2"], value["wns_ps"]}' \
		$(@D)/report.txt > $(SLICE)/summary/1_synth.txt
	@cat $(SLICE)/summary/*.txt > $(SLICE)/summary.txt
	@cat $(@D)/report.txt

# layout stages, each saved as a database, a DEF and its constraints

floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb

$(SLICE)/2_floorplan.sha: FORCE
	$(call content_stamp,flow/stages/floorplan.tcl $(LAYOUT_LIB) flow/mda_slice/setup.tcl flow/mda_slice/floorplan.tcl $(SLICE_SDC),$(SLICE_VT))

$(SLICE)/2_floorplan.odb: $(SLICE)/synth/mda_slice.v $(SLICE)/2_floorplan.sha
	$(call logged,env $(SLICE_ENV) $(LAYOUT_RUN) flow/stages/floorplan.tcl,$(SLICE)/logs/2_floorplan.log)
	@cat $(SLICE)/summary.txt

$(SLICE)/3_place.sha: FORCE
	$(call content_stamp,flow/stages/place.tcl $(LAYOUT_LIB) $(LAYOUT_HOOKS) flow/mda_slice/setup.tcl $(SLICE_SDC) $(SLICE_MODE_SDCS),$(SLICE_VT))

$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb $(SLICE)/3_place.sha
	$(call logged,env $(SLICE_ENV) $(LAYOUT_RUN) flow/stages/place.tcl,$(SLICE)/logs/3_place.log)
	@cat $(SLICE)/summary.txt

cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/5_route.odb

$(SLICE)/4_cts.sha: FORCE
	$(call content_stamp,flow/stages/cts.tcl $(LAYOUT_LIB) flow/mda_slice/setup.tcl flow/mda_slice/clock.tcl $(SLICE_SDC) $(SLICE_MODE_SDCS),$(SLICE_VT))

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(SLICE)/4_cts.sha
	$(call logged,env $(SLICE_ENV) $(LAYOUT_RUN) flow/stages/cts.tcl,$(SLICE)/logs/4_cts.log)
	@cat $(SLICE)/summary.txt

$(SLICE)/5_route.sha: FORCE
	$(call content_stamp,flow/stages/route.tcl $(LAYOUT_LIB) flow/mda_slice/setup.tcl $(SLICE_SDC) $(SLICE_MODE_SDCS),$(SLICE_VT))

$(SLICE)/5_route.odb: $(SLICE)/4_cts.odb $(SLICE)/5_route.sha
	$(call logged,env $(SLICE_ENV) $(LAYOUT_RUN) flow/stages/route.tcl,$(SLICE)/logs/5_route.log)
	@cat $(SLICE)/summary.txt

# timing repair and the router's last violations, on the routed layout

eco-slice: $(SLICE)/6_eco.odb

$(SLICE)/6_eco.sha: FORCE
	$(call content_stamp,flow/mda_slice/eco.tcl $(LAYOUT_LIB) flow/mda_slice/setup.tcl $(SLICE_SDC) $(SLICE_MODE_SDCS),$(SLICE_VT))

$(SLICE)/6_eco.odb: $(SLICE)/5_route.odb $(SLICE)/6_eco.sha
	$(call logged,env $(SLICE_ENV) $(LAYOUT_RUN) flow/mda_slice/eco.tcl,$(SLICE)/logs/6_eco.log)
	@cat $(SLICE)/summary.txt

# final database, DEF, netlist and GDS, with the memories as black boxes, and a picture

SLICE_FINAL_SOURCE ?= 6_eco
SLICE_FINAL = $(SLICE)/final
SLICE_LEFS = $(TECH)/lef/asap7_tech_1x_201209.lef $(wildcard $(TECH)/lef/asap7sc7p5t_*.lef) \
	$(TECH)/lef/fakeregfile_128x64.lef $(TECH)/lef/fakeregfile_64x64.lef
SLICE_CELL_GDS = $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_220121a.gds)

final-slice: $(SLICE_FINAL)/mda_slice.gds $(SLICE_FINAL)/mda_slice.png

$(SLICE_FINAL)/mda_slice.def: $(SLICE)/$(SLICE_FINAL_SOURCE).odb flow/stages/final.tcl
	$(call logged,env $(SLICE_ENV) FLOW_FINAL_SOURCE=$(SLICE_FINAL_SOURCE) $(LAYOUT_RUN) flow/stages/final.tcl,$(SLICE)/logs/7_final.log)
	@tail -1 $(SLICE)/logs/7_final.log

$(SLICE_FINAL)/mda_slice.gds: $(SLICE_FINAL)/mda_slice.def flow/stages/gds.py
	$(call logged,klayout -zz -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$< \
		-rd lefs="$(abspath $(SLICE_LEFS))" -rd cell_gds="$(SLICE_CELL_GDS)" -rd black_box_patterns="fakeregfile_*" \
		-rd gds=$@ -r flow/stages/gds.py,$(SLICE)/logs/7_gds.log)
	@tail -1 $(SLICE)/logs/7_gds.log

$(SLICE_FINAL)/mda_slice.png: $(SLICE_FINAL)/mda_slice.def flow/stages/picture.tcl
	$(call logged,env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
		openroad -no_init -exit flow/stages/picture.tcl,$(SLICE)/logs/7_picture.log)

# static IR drop of the latest layout stage

SLICE_IR_SOURCE ?= 6_eco

ir-slice: $(SLICE)/$(SLICE_IR_SOURCE).odb flow/stages/ir.tcl
	$(call logged,env $(SLICE_ENV) FLOW_IR_SOURCE=$(SLICE_IR_SOURCE) $(LAYOUT_RUN) flow/stages/ir.tcl,$(SLICE)/logs/ir_$(SLICE_IR_SOURCE).log)
	@grep '^ir:' $(SLICE)/logs/ir_$(SLICE_IR_SOURCE).log

# views for the top, each in a session of its own

SLICE_VIEWS = $(SLICE)/views/mda_slice.lef $(foreach corner,SS TT FF,$(SLICE)/views/mda_slice_$(corner).lib)

views-slice: $(SLICE_VIEWS)
	@sed -e 's/$(SLICE_VIEW_SOURCE) */views      /' -e 's/$$/  (from $(SLICE_VIEW_SOURCE))/' \
		$(SLICE)/summary/$(SLICE_VIEW_SOURCE).txt > $(SLICE)/summary/views.txt
	@cat $(SLICE)/summary/*.txt > $(SLICE)/summary.txt
	@tail -1 $(SLICE)/summary.txt

# the M6 supply pins in pieces one M5 strap pitch long (flow/mda_slice/setup.tcl), so that the top's
# drop analysis draws the slice's current along its straps and not at their middles
SLICE_PIN_PIECE := 1.35

# and the obstructions cut back from the signal pins by each layer's spacing, since the abstract's merged
# obstructions grew over the pins on their own layer and the top could reach no pin without a short
SLICE_PIN_CLEARANCE := M4=0.024 M6=0.072

$(SLICE)/views/mda_slice.lef: $(SLICE)/$(SLICE_VIEW_SOURCE).odb flow/stages/views.tcl flow/lib/views.tcl \
		scripts/split_supply_pins.py scripts/clear_pin_obstructions.py
	$(call logged,env $(SLICE_ENV) FLOW_VIEW=lef FLOW_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(LAYOUT_RUN) flow/stages/views.tcl,$(SLICE)/logs/views_lef.log)
	mv $@ $(@D)/mda_slice_whole.lef
	python3 scripts/split_supply_pins.py $(@D)/mda_slice_whole.lef $(@D)/mda_slice_pieces.lef M6 $(SLICE_PIN_PIECE)
	python3 scripts/clear_pin_obstructions.py $(@D)/mda_slice_pieces.lef $@ $(SLICE_PIN_CLEARANCE)

# the cut must fail on an abstract without pins on a named layer and on one without an outline
abstract-bad:
	@for case in no_pins no_size; do \
		if python3 scripts/clear_pin_obstructions.py tests/cases/abstract_bad/$$case.lef $(BUILD)/abstract_bad_$$case.lef \
			$(SLICE_PIN_CLEARANCE) > $(BUILD)/abstract_bad_$$case.log 2>&1; then \
			echo "abstract-bad: $$case passed"; exit 1; fi; \
		cat $(BUILD)/abstract_bad_$$case.log; \
	done
	@grep -q "no signal pin on M4" $(BUILD)/abstract_bad_no_pins.log && grep -q "no SIZE" $(BUILD)/abstract_bad_no_size.log
	@echo "abstract-bad: every case failed as it should"

$(SLICE)/views/mda_slice_%.lib: $(SLICE)/$(SLICE_VIEW_SOURCE).odb flow/stages/views.tcl flow/lib/views.tcl $(SLICE_SDC)
	$(call logged,env $(SLICE_ENV) FLOW_VIEW=$* FLOW_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(LAYOUT_RUN) flow/stages/views.tcl,$(SLICE)/logs/views_$*.log)
