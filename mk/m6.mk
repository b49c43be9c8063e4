# Release 1.2: the slice's M6 reservation as a metal-only stage on the released slice's final database, and
# release 1.1's top, unchanged, over the revised slice

M6 := $(BUILD)/mda_slice_m6
M6_FINAL := $(M6)/final
M6_TOP := $(BUILD)/mda_top_m6
M6_TOP_FINAL := $(M6_TOP)/final
M6_TECH_LEF := $(TECH)/lef/asap7_tech_1x_201209.lef
M6_VIEWS = $(M6)/views/mda_slice.lef $(foreach corner,SS TT FF,$(M6)/views/mda_slice_$(corner).lib)

M6_ENV = FLOW_BLOCK=mda_slice FLOW_DIR=$(M6) TECH_DIR=$(TECH) FLOW_THREADS=$(SLICE_THREADS) \
	FLOW_SDC=$(SLICE_SDC) FLOW_VT="$(SLICE_VT)"

.PHONY: m6-slice views-m6 final-m6 final-top-m6 release12 m6-bands m6-bands-bad m6-gds m6-top-same m6-top-same-bad gate-m6 \
	check-floorplan-m6 check-floorplan-m6-bad

release12: final-m6 views-m6 final-top-m6

# the room beside each band, surveyed on the released slice's last DEF, which its final DEF copies

$(SLICE)/6_eco.def: $(SLICE)/6_eco.odb ;

$(M6)/bands.tcl: $(SLICE)/6_eco.def scripts/m6_track_use.py
	@mkdir -p $(@D)
	python3 scripts/m6_track_use.py $< $(M6_TECH_LEF) survey > $(M6)/survey.txt
	python3 scripts/m6_track_use.py $< $(M6_TECH_LEF) grow $@

# the bands grown on a copy of the released database; no wire moves

m6-slice: $(M6)/7_m6.odb

$(M6)/6_eco.odb: $(SLICE)/6_eco.odb
	@mkdir -p $(@D)
	cp $< $@

$(M6)/7_m6.sha: FORCE
	$(call content_stamp,flow/mda_slice_m6/reserve.tcl $(LAYOUT_LIB) flow/mda_slice/setup.tcl $(SLICE_SDC) $(SLICE_MODE_SDCS),$(SLICE_VT))

$(M6)/7_m6.odb: $(M6)/6_eco.odb $(M6)/bands.tcl $(M6)/7_m6.sha
	$(call logged,env $(M6_ENV) FLOW_BANDS=$(M6)/bands.tcl $(LAYOUT_RUN) flow/mda_slice_m6/reserve.tcl,$(M6)/logs/7_m6.log)
	@grep '^m6: [0-9]' $(M6)/logs/7_m6.log
	@tail -1 $(M6)/summary.txt

$(M6)/7_m6.def: $(M6)/7_m6.odb ;

# views for the top, each in a session of its own; the abstract opens each band with the room beside it

views-m6: $(M6_VIEWS)

$(M6)/views/mda_slice.lef: $(M6)/7_m6.odb flow/mda_slice_m6/abstract.tcl flow/lib/views.tcl \
		scripts/split_supply_pins.py scripts/clear_pin_obstructions.py
	$(call logged,env $(M6_ENV) $(LAYOUT_RUN) flow/mda_slice_m6/abstract.tcl,$(M6)/logs/views_lef.log)
	@grep '^abstract:' $(M6)/logs/views_lef.log
	mv $@ $(@D)/mda_slice_whole.lef
	python3 scripts/split_supply_pins.py $(@D)/mda_slice_whole.lef $(@D)/mda_slice_pieces.lef M6 $(SLICE_PIN_PIECE)
	python3 scripts/clear_pin_obstructions.py $(@D)/mda_slice_pieces.lef $@ $(SLICE_PIN_CLEARANCE)

$(M6)/views/mda_slice_%.lib: $(M6)/7_m6.odb flow/stages/views.tcl flow/lib/views.tcl $(SLICE_SDC)
	$(call logged,env $(M6_ENV) FLOW_VIEW=$* FLOW_VIEW_SOURCE=7_m6 $(LAYOUT_RUN) flow/stages/views.tcl,$(M6)/logs/views_$*.log)

# final database, DEF, netlist and GDS, and pictures of the bands

final-m6: $(M6_FINAL)/mda_slice.gds $(M6_FINAL)/mda_slice_m6.png

$(M6_FINAL)/mda_slice.def: $(M6)/7_m6.odb flow/stages/final.tcl
	$(call logged,env $(M6_ENV) FLOW_FINAL_SOURCE=7_m6 $(LAYOUT_RUN) flow/stages/final.tcl,$(M6)/logs/8_final.log)
	@tail -1 $(M6)/logs/8_final.log

$(M6_FINAL)/mda_slice.v $(M6_FINAL)/mda_slice.odb: $(M6_FINAL)/mda_slice.def ;

$(M6_FINAL)/mda_slice.gds: $(M6_FINAL)/mda_slice.def flow/stages/gds.py
	$(call logged,klayout -zz -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$< \
		-rd lefs="$(abspath $(SLICE_LEFS))" -rd cell_gds="$(SLICE_CELL_GDS)" -rd black_box_patterns="fakeregfile_*" \
		-rd gds=$@ -r flow/stages/gds.py,$(M6)/logs/8_gds.log)
	@tail -1 $(M6)/logs/8_gds.log

$(M6_FINAL)/mda_slice_m6.png: $(M6_FINAL)/mda_slice.def $(SLICE)/6_eco.def flow/mda_slice_m6/picture.py \
		scripts/m6_track_use.py
	$(call logged,python3 flow/mda_slice_m6/picture.py $(SLICE)/6_eco.def $< $(M6_TECH_LEF) $@ \
		$(M6_FINAL)/mda_slice_m6_edge.png,$(M6)/logs/8_picture.log)
	@tail -1 $(M6)/logs/8_picture.log

# the top of release 1.1 as it is, its final DEF copied, and its GDS merged with the revised slice's

final-top-m6: $(M6_TOP_FINAL)/mda_top.gds

$(M6_TOP_FINAL)/mda_top.def: $(ECO_FINAL)/mda_top.def
	@mkdir -p $(@D)
	cp $< $@

$(M6_TOP_FINAL)/mda_top.gds: $(M6_TOP_FINAL)/mda_top.def $(M6_FINAL)/mda_slice.gds $(M6)/views/mda_slice.lef \
		flow/mda_top/merge_gds.py
	@mkdir -p $(@D)
	$(call logged,klayout -zz -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$< \
		-rd lefs="$(abspath $(filter-out $(SLICE_VIEWS_DIR)/mda_slice.lef,$(TOP_LEFS)) $(M6)/views/mda_slice.lef)" \
		-rd cell_gds="$(CELL_GDS)" -rd slice_gds=$(M6_FINAL)/mda_slice.gds \
		-rd black_box_patterns="fakeregfile_*" -rd gds=$@ -r flow/mda_top/merge_gds.py,$(M6_TOP)/logs/merge.log)
	@tail -1 $(M6_TOP)/logs/merge.log

# no M6 shape of the revised slice within the wide-metal spacing of a band, and nothing but the M6 blockages
# changed; the checks must fail on the released DEF with its southernmost band grown by one track, which takes the
# track of seven write mask nets, on a strap inside a band, and on a DEF with one wire moved

m6-bands: $(M6)/7_m6.def $(SLICE)/6_eco.def
	@python3 scripts/m6_track_use.py $< $(M6_TECH_LEF) check > $(M6)/bands_check.log; status=$$?; \
		tail -1 $(M6)/bands_check.log; exit $$status
	python3 scripts/m6_track_use.py $< $(M6_TECH_LEF) same $(SLICE)/6_eco.def

M6_BAD := $(BUILD)/m6_bad

define m6_fails
	@if python3 scripts/m6_track_use.py $(2) $(M6_TECH_LEF) $(3) > $(M6_BAD)/$(1).log 2>&1; then \
		tail -3 $(M6_BAD)/$(1).log; echo "m6-bands-bad: $(1) passed"; exit 1; fi
	@grep -q -- "$(4)" $(M6_BAD)/$(1).log || { cat $(M6_BAD)/$(1).log; echo "m6-bands-bad: $(1) failed without '$(4)'"; exit 1; }
	@echo "m6-bands-bad: $(1) failed: $$(grep -m1 -- "$(4)" $(M6_BAD)/$(1).log)"
endef

m6-bands-bad: $(SLICE)/6_eco.def
	@mkdir -p $(M6_BAD)
	@grep -q 'LAYER M6 RECT ( 0 3409 ) ( 128628 7121 )' $< || { echo "m6-bands-bad: the band to grow is not in $<"; exit 1; }
	@sed -e 's/LAYER M6 RECT ( 0 3409 ) ( 128628 7121 )/LAYER M6 RECT ( 0 3409 ) ( 128628 7185 )/' $< > $(M6_BAD)/grown.def
	$(call m6_fails,grown,$(M6_BAD)/grown.def,check,^band 3409-7185: [1-9][0-9]* shapes within 72$(comma) nets net7594 net7710)
	$(call m6_fails,strap,tests/cases/m6_bands_bad/strap_in_band.def,check,^band 3409-7121: 1 shapes within 72)
	@sed -e '0,/^      NEW M2 ( \([0-9]*\) /s//      NEW M2 ( 1\1 /' $< > $(M6_BAD)/moved.def
	$(call m6_fails,moved,$(M6_BAD)/moved.def,same $<,^differs at line)
	@echo "m6-bands-bad: every case failed as it should"

# the revised slice's GDS is the released one: blockages and the abstract are no layout data

m6-gds: $(M6_FINAL)/mda_slice.gds $(SLICE_FINAL)/mda_slice.gds
	@md5sum $^
	@cmp $^ && echo "m6-gds: the revised slice's GDS equals the released one"

# release 1.2's top is E14 byte for byte, which sign-off's frozen check cannot judge against E14 itself; the
# comparison must fail on release 1.0's top

m6-top-same: $(M6_TOP_FINAL)/mda_top.gds $(ECO_FINAL)/mda_top.gds
	@cmp $(M6_TOP_FINAL)/mda_top.def $(ECO_FINAL)/mda_top.def && cmp $(M6_TOP_FINAL)/mda_top.gds $(ECO_FINAL)/mda_top.gds
	@md5sum $(M6_TOP_FINAL)/mda_top.def $(M6_TOP_FINAL)/mda_top.gds
	@echo "m6-top-same: release 1.2's top DEF and GDS equal E14's"

m6-top-same-bad: $(TOP_FINAL)/mda_top.def $(ECO_FINAL)/mda_top.def
	@if cmp -s $(TOP_FINAL)/mda_top.def $(ECO_FINAL)/mda_top.def; then \
		echo "m6-top-same-bad: release 1.0's top DEF passed as E14's"; exit 1; fi
	@echo "m6-top-same-bad: release 1.0's top DEF differs from E14's, as it should"

# the flow gate on the stage: router faults, opens, unconstrained ends, setup at SS and hold at FF

gate-m6: $(M6)/7_m6.odb
	$(call gate_run,$(M6_ENV),7_m6,7_m6_drc.rpt,constraints/mda_slice_func.sdc,$(M6))

# the reservation counted on the revised slice's database and, at the top, on its abstract under E14; both must
# fail on release 1.0's slice

M6_CHECK = env CHECK_ITEMS=m6_reservation CHECK_PENDING=signoff/pending
M6_TOP_DEF ?= $(M6_TOP_FINAL)/mda_top.def

$(ECO)/7_eco.def: $(ECO)/7_eco.done ;

check-floorplan-m6: $(M6)/7_m6.def $(M6)/views/mda_slice.lef $(M6_TOP_DEF)
	$(M6_CHECK) CHECK_LEVEL=mda_slice CHECK_DEF=$(M6)/7_m6.def CHECK_LEFS="$(CHECK_LEFS)" \
		CHECK_SETTINGS=flow/mda_slice/setup.tcl $(CHECK_RUN)
	$(M6_CHECK) CHECK_LEVEL=mda_top CHECK_DEF=$(M6_TOP_DEF) CHECK_LEFS="$(CHECK_LEFS) $(M6)/views/mda_slice.lef" \
		CHECK_SETTINGS=flow/mda_top/setup.tcl $(CHECK_RUN)

check-floorplan-m6-bad: $(SLICE)/6_eco.def $(SLICE_VIEWS_DIR)/mda_slice.lef $(M6_TOP_DEF)
	@mkdir -p $(M6_BAD)
	@if $(M6_CHECK) CHECK_LEVEL=mda_slice CHECK_DEF=$(SLICE)/6_eco.def CHECK_LEFS="$(CHECK_LEFS)" \
		CHECK_SETTINGS=flow/mda_slice/setup.tcl $(CHECK_RUN) > $(M6_BAD)/floorplan_slice.log 2>&1; then \
		grep m6_ $(M6_BAD)/floorplan_slice.log; echo "check-floorplan-m6-bad: release 1.0's slice passed"; exit 1; fi
	@if $(M6_CHECK) CHECK_LEVEL=mda_top CHECK_DEF=$(M6_TOP_DEF) \
		CHECK_LEFS="$(CHECK_LEFS) $(SLICE_VIEWS_DIR)/mda_slice.lef" CHECK_SETTINGS=flow/mda_top/setup.tcl \
		$(CHECK_RUN) > $(M6_BAD)/floorplan_top.log 2>&1; then \
		grep m6_ $(M6_BAD)/floorplan_top.log; echo "check-floorplan-m6-bad: release 1.0's abstract passed"; exit 1; fi
	@grep -h '^m6_reservation .* FAIL$$' $(M6_BAD)/floorplan_slice.log $(M6_BAD)/floorplan_top.log | grep -c FAIL | grep -qx 2 || \
		{ cat $(M6_BAD)/floorplan_*.log; echo "check-floorplan-m6-bad: the reservation did not fail at both levels"; exit 1; }
	@grep -h '^m6_reservation' $(M6_BAD)/floorplan_slice.log $(M6_BAD)/floorplan_top.log
	@echo "check-floorplan-m6-bad: release 1.0's slice fails at both levels"
