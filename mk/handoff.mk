HANDOFF := $(BUILD)/handoff
HANDOFF_SLICE := $(HANDOFF)/mda_slice
HANDOFF_TOP := $(HANDOFF)/mda_top
HANDOFF_SHARED := $(HANDOFF)/shared
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 2
comma := ,

.PHONY: handoff handoff-inputs handoff-bad

handoff: $(HANDOFF)/manifest.txt

# files that the final and views stages write beside their targets

$(SLICE_FINAL)/mda_slice.v $(SLICE_FINAL)/mda_slice.odb: $(SLICE_FINAL)/mda_slice.def ;
$(TOP_FINAL)/mda_top.v: $(TOP_FINAL)/mda_top.def ;

# release 1.4: the revised slice's views, and the top from the slot ECO, with its GDS merged with the revised
# slice's
HANDOFF_SLICE_DIR ?= $(M6)
HANDOFF_SLICE_FINAL ?= $(M6_FINAL)
HANDOFF_SLICE_STAGE ?= 7_m6
HANDOFF_TOP_FINAL ?= $(SLOT_FINAL)
HANDOFF_TOP_GDS ?= $(SLOT_FINAL)/mda_top.gds
HANDOFF_TOP_ODB ?= $(SLOT)/7_eco.odb
HANDOFF_TOP_STAGE ?= 7_eco

HANDOFF_SLICE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_DIR)/$(HANDOFF_SLICE_STAGE)_$(corner).spef)
$(HANDOFF_SLICE_SPEFS): $(HANDOFF_SLICE_DIR)/$(HANDOFF_SLICE_STAGE)_%.spef: $(HANDOFF_SLICE_DIR)/views/mda_slice_%.lib ;

# the top's parasitics at each corner, each in a session of its own

TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/mda_top_$(corner).spef)

$(TOP_SPEFS): $(TOP_FINAL)/mda_top_%.spef: $(TOP)/$(TOP_FINAL_SOURCE).odb flow/stages/spef.tcl $(LAYOUT_LIB) flow/mda_top/setup.tcl
	$(call logged,env $(TOP_ENV) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_CORNER=$* FLOW_SPEF_SOURCE=$(TOP_FINAL_SOURCE) \
		FLOW_SPEF=$@ $(LAYOUT_RUN) flow/stages/spef.tcl,$(TOP)/logs/6_spef_$*.log)
	@tail -1 $(TOP)/logs/6_spef_$*.log

# copies, each as the hand-off file and its source

HANDOFF_COPIES := \
	$(HANDOFF_SLICE)/mda_slice.lef:$(HANDOFF_SLICE_DIR)/views/mda_slice.lef \
	$(HANDOFF_SLICE)/mda_slice.gds:$(HANDOFF_SLICE_FINAL)/mda_slice.gds \
	$(HANDOFF_SLICE)/mda_slice.v:$(HANDOFF_SLICE_FINAL)/mda_slice.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mda_slice_$(corner).lib:$(HANDOFF_SLICE_DIR)/views/mda_slice_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mda_slice_$(corner).spef:$(HANDOFF_SLICE_DIR)/$(HANDOFF_SLICE_STAGE)_$(corner).spef) \
	$(foreach name,mda_slice mda_slice_func mda_slice_shift,$(HANDOFF_SLICE)/$(name).sdc:constraints/$(name).sdc) \
	$(HANDOFF_TOP)/mda_top.gds:$(HANDOFF_TOP_GDS) \
	$(HANDOFF_TOP)/mda_top.v:$(HANDOFF_TOP_FINAL)/mda_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mda_top_$(corner).spef:$(HANDOFF_TOP_FINAL)/mda_top_$(corner).spef) \
	$(foreach name,mda_top mda_top_func mda_top_shift,$(HANDOFF_TOP)/$(name).sdc:constraints/$(name).sdc) \
	$(HANDOFF_SHARED)/integration_setup.tcl:constraints/integration_setup.tcl \
	$(HANDOFF_SHARED)/integration.rst:doc/integration.rst

handoff_target = $(firstword $(subst :, ,$(1)))
handoff_source = $(lastword $(subst :, ,$(1)))

define handoff_copy
$(1): $(2)
	@test -s $$< || { echo "handoff: $$< is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call handoff_target,$(pair)),$(call handoff_source,$(pair)))))

# pin order and threshold voltages of each level

$(HANDOFF_SLICE)/mda_slice_pins.txt: $(HANDOFF_SLICE_FINAL)/mda_slice.def scripts/pin_order.py
$(HANDOFF_TOP)/mda_top_pins.txt: $(HANDOFF_TOP_FINAL)/mda_top.def scripts/pin_order.py
$(HANDOFF_SLICE)/mda_slice_pins.txt $(HANDOFF_TOP)/mda_top_pins.txt:
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< $@

$(HANDOFF_SLICE)/mda_slice_vt.txt: $(HANDOFF_SLICE_FINAL)/mda_slice.v scripts/vt_mix.py
$(HANDOFF_TOP)/mda_top_vt.txt: $(HANDOFF_TOP_FINAL)/mda_top.v scripts/vt_mix.py
$(HANDOFF_SLICE)/mda_slice_vt.txt $(HANDOFF_TOP)/mda_top_vt.txt:
	@mkdir -p $(@D)
	python3 scripts/vt_mix.py $< > $@.partial || { rm -f $@.partial; exit 1; }
	@mv $@.partial $@
	@tail -1 $@

HANDOFF_MADE := $(HANDOFF_SLICE)/mda_slice_pins.txt $(HANDOFF_TOP)/mda_top_pins.txt \
	$(HANDOFF_SLICE)/mda_slice_vt.txt $(HANDOFF_TOP)/mda_top_vt.txt
HANDOFF_FILES := $(foreach pair,$(HANDOFF_COPIES),$(call handoff_target,$(pair))) $(HANDOFF_MADE)

# every input present and not empty, checked again before the manifest

HANDOFF_SOURCES := mda_slice=$(HANDOFF_SLICE_FINAL)/mda_slice.odb=$(HANDOFF_SLICE_STAGE) \
	mda_top=$(HANDOFF_TOP_ODB)=$(HANDOFF_TOP_STAGE)
HANDOFF_INPUTS := $(foreach pair,$(HANDOFF_COPIES),$(call handoff_source,$(pair))) \
	$(HANDOFF_SLICE_FINAL)/mda_slice.def $(HANDOFF_TOP_FINAL)/mda_top.def $(HANDOFF_SLICE_FINAL)/mda_slice.odb $(HANDOFF_TOP_ODB)

define handoff_check_inputs
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "handoff: missing input $$file"; missing=1; }; done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL"; exit 1; fi
endef

handoff-inputs:
	$(handoff_check_inputs)
	@echo "handoff: $(words $(HANDOFF_INPUTS)) inputs present"

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(handoff_check_inputs)
	@python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ \
		$(addprefix --source ,$(HANDOFF_SOURCES)) $(HANDOFF_FILES)

# each script of the hand-off must fail on its bad cases, with the reason named

HANDOFF_BAD := $(BUILD)/handoff_bad

define expect_failure
	@if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
		cat $(HANDOFF_BAD)/$(1).log; echo "handoff-bad: $(1) passed"; exit 1; fi
	@grep -qF -- "$(3)" $(HANDOFF_BAD)/$(1).log || \
		{ cat $(HANDOFF_BAD)/$(1).log; echo "handoff-bad: $(1) failed without '$(3)'"; exit 1; }
	@echo "handoff-bad: $(1) failed: $(3)"
endef

handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/empty
	$(call expect_failure,pins_off_edge,python3 scripts/pin_order.py tests/cases/pin_order_bad/off_edge.def,pin data_in touches no edge of the die)
	$(call expect_failure,pins_no_layer,python3 scripts/pin_order.py tests/cases/pin_order_bad/no_layer.def,pin data_in has no layer)
	$(call expect_failure,pins_no_section,python3 scripts/pin_order.py tests/cases/pin_order_bad/no_pins.def,no PINS section)
	$(call expect_failure,vt_unknown,python3 scripts/vt_mix.py tests/cases/vt_mix_bad/unknown_suffix.v,unknown threshold: INVx1_ASAP7_75t_X)
	$(call expect_failure,vt_slvt,python3 scripts/vt_mix.py tests/cases/vt_mix_bad/slvt.v,1 SLVT cells FAIL)
	$(call expect_failure,vt_no_cells,python3 scripts/vt_mix.py tests/cases/vt_mix_bad/no_cells.v,no standard cells)
	$(call expect_failure,setup_slvt,$(LAYOUT_RUN) tests/cases/integration_bad/session.tcl,1 SLVT instances in vt_case)
	@echo 'source constraints/integration_setup.tcl' > $(HANDOFF_BAD)/bare_session.tcl
	$(call expect_failure,setup_no_design,$(LAYOUT_RUN) $(HANDOFF_BAD)/bare_session.tcl,no design is loaded)
	$(call expect_failure,manifest,python3 scripts/handoff_manifest.py --root tests/cases/manifest_bad \
		--out $(HANDOFF_BAD)/manifest.txt tests/cases/manifest_bad/case_func.sdc tests/cases/manifest_bad/case.lef,case.sdc$(comma) which is not in the hand-off)
	@grep -qF "case.lef is missing or empty" $(HANDOFF_BAD)/manifest.log || { echo "handoff-bad: manifest passed a missing file"; exit 1; }
	@grep -qF "stray.txt was not made by this hand-off" $(HANDOFF_BAD)/manifest.log || \
		{ echo "handoff-bad: manifest passed a stray file"; exit 1; }
	$(call expect_failure,inputs,$(MAKE) --no-print-directory handoff-inputs BUILD=$(HANDOFF_BAD)/empty,handoff: missing input $(HANDOFF_BAD)/empty/mda_slice_m6/views/mda_slice.lef)
	@echo "handoff-bad: every case failed as it should"
