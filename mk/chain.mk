# Release 1.3: the publish chain's repeat offer as a functional ECO on release 1.2's top, which is release 1.1's
# routed top over the revised slice. The patches in eco/ are applied to a copy of the sources, release 1.1's first.

CHAIN := $(BUILD)/mda_top_chain
CHAIN_SRC := $(CHAIN)/src
CHAIN_PATCHES := $(ECO_PATCHES) eco/chain_rtl.patch eco/chain_tb.patch eco/chain_bench.patch
CHAIN_START ?= $(ECO)/7_eco.odb
CHAIN_FINAL := $(CHAIN)/final
CHAIN_SETTINGS := flow/mda_top_chain/settings.tcl
CHAIN_SCRIPTS := $(CHAIN_SETTINGS) $(ECO_SCRIPTS)
CHAIN_TOP_LIST := $(CHAIN_SRC)/top.f
CHAIN_SLICE_LIST := $(CHAIN_SRC)/slice.f
CHAIN_VIEWS := $(M6)/views
# the start of the names of the cells and nets that the ECO makes, since release 1.1's took eco
CHAIN_PREFIX := chain

CHAIN_ENV = FLOW_BLOCK=mda_top FLOW_DIR=$(CHAIN) TECH_DIR=$(TECH) FLOW_THREADS=$(TOP_THREADS) \
	FLOW_SDC=$(TOP_SDC) FLOW_VT="$(TOP_VT)" SLICE_VIEWS=$(CHAIN_VIEWS) ECO_SETTINGS=$(CHAIN_SETTINGS) \
	ECO_NAME_PREFIX=$(CHAIN_PREFIX)

.PHONY: chain-src chain-synth chain-patch chain-top chain-final release13 chain-removed-list chain-removed-check

release13: chain-final $(CHAIN_FINAL)/mda_top.png

# the patched copy of the sources, with file lists that name the copy

chain-src: $(CHAIN_SRC)/patched

$(CHAIN)/src.sha: FORCE
	$(call content_stamp,$(CHAIN_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),patch)

$(CHAIN_SRC)/patched: $(CHAIN)/src.sha
	@rm -rf $(CHAIN_SRC) && mkdir -p $(CHAIN_SRC)
	@cp -r --parents $(ECO_COPIED) $(CHAIN_SRC)/
	@for patch in $(CHAIN_PATCHES); do \
		patch -d $(CHAIN_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "chain: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's@^\(rtl/\)@$(CHAIN_SRC)/\1@' $(CHAIN_SRC)/rtl/slice.f > $(CHAIN_SLICE_LIST)
	@sed -e 's@^\(rtl/\)@$(CHAIN_SRC)/\1@' $(CHAIN_SRC)/rtl/top.f > $(CHAIN_TOP_LIST)
	@echo "chain: $(CHAIN_PATCHES) applied to a copy of the release's sources in $(CHAIN_SRC)"
	@touch $@

# the patched RTL synthesized whole with the release's script and settings

chain-synth: $(CHAIN)/synth/mda_top.v

$(CHAIN)/synth/inputs.sha: $(CHAIN_SRC)/patched FORCE
	$(call content_stamp,$(shell find $(CHAIN_SRC)/rtl -type f 2>/dev/null | sort) $(TOP_SDC) tools/synth.tcl,$(TOP_VT))

$(CHAIN)/synth/files.f: $(CHAIN)/synth/inputs.sha
	@mkdir -p $(@D)
	@{ echo +incdir+$(CHAIN_SRC)/rtl; cat $(CHAIN_SLICE_LIST) $(CHAIN_TOP_LIST); } > $@

$(CHAIN)/synth/mda_top.v: $(CHAIN)/synth/files.f $(TECH)/tech.done $(CHAIN_VIEWS)/mda_slice_SS.lib
	$(call logged,env SYNTH_DIR=$(@D) TECH_DIR=$(TECH) FLOW_THREADS=$(TOP_THREADS) SYNTH_VT="$(TOP_VT)" \
		SYNTH_MACRO_LIBS=$(CHAIN_VIEWS)/mda_slice_SS.lib SYNTH_FILES=$(@D)/files.f SYNTH_BLACKBOXES=mda_slice \
		SYNTH_RESETS="core_rst_n axi_rst_n tod_rst_n" SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN) mda_top,$(@D)/synth.log)
	@cat $(@D)/report.txt

# the registers that the change adds or changes against release 1.1's netlist, and their cones

$(CHAIN)/cones.tcl: $(CHAIN)/synth/mda_top.v $(ECO)/synth/mda_top.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(ECO)/synth/mda_top.v --new $< --liberty $(ECO_LIBERTY) \
		--patch $@.partial --report $(CHAIN)/cones.txt --prefix $(CHAIN_PREFIX)
	@mv $@.partial $@

# the patch on release 1.2's routed top and its route, then the hold repair at the fast corner in each mode, the
# setup repair at the slow one and the repair of nets over their limits, each followed by a route

chain-patch: $(CHAIN)/7_patch.done
chain-top: $(CHAIN)/7_eco.done

$(CHAIN)/7_patch.done: $(CHAIN_START) $(CHAIN)/cones.tcl $(CHAIN_SCRIPTS) $(M6_VIEWS)
	@mkdir -p $(CHAIN)/logs $(CHAIN)/reports
	$(call logged,env $(CHAIN_ENV) ECO_START=$(CHAIN_START) ECO_CONES=$(CHAIN)/cones.tcl FLOW_ECO_STEP=patch \
		FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$(CHAIN)/logs/7_patch.log)
	@grep '^eco:' $(CHAIN)/logs/7_patch.log
	$(call logged,env $(CHAIN_ENV) FLOW_ECO_STEP=route FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$(CHAIN)/logs/7_patch_route.log)
	@touch $@

chain_step = $(call logged,env $(CHAIN_ENV) FLOW_ECO_STEP=$(1) FLOW_MODE=$(2) $(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$(CHAIN)/logs/7_eco_$(3).log)

$(CHAIN)/7_eco.done: $(CHAIN)/7_patch.done
	$(call chain_step,hold,func,hold_func)
	$(call chain_step,hold,shift,hold_shift)
	$(call chain_step,route,func,route)
	$(call chain_step,setup,func,setup)
	$(call chain_step,route,func,route_setup)
	$(call chain_step,slew,func,slew)
	$(call chain_step,route,func,route_slew)
	@cat $(CHAIN)/summary.txt
	@touch $@

$(CHAIN)/7_eco.def: $(CHAIN)/7_eco.done ;

# final database, netlist, constraints and parasitics, the GDS merged with the revised slice's, and a picture that
# marks the new cells

chain-final: $(CHAIN_FINAL)/mda_top.gds

$(CHAIN_FINAL)/mda_top.def: $(CHAIN)/7_eco.done flow/mda_top_eco/final.tcl
	$(call logged,env $(CHAIN_ENV) $(LAYOUT_RUN) flow/mda_top_eco/final.tcl,$(CHAIN)/logs/8_final.log)
	@cat $(CHAIN)/summary.txt

$(CHAIN_FINAL)/mda_top.v: $(CHAIN_FINAL)/mda_top.def ;

$(CHAIN_FINAL)/mda_top.gds: $(CHAIN_FINAL)/mda_top.def $(M6_FINAL)/mda_slice.gds $(M6)/views/mda_slice.lef \
		flow/mda_top/merge_gds.py
	$(call logged,klayout -zz -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$< \
		-rd lefs="$(abspath $(filter-out $(SLICE_VIEWS_DIR)/mda_slice.lef,$(TOP_LEFS)) $(M6)/views/mda_slice.lef)" \
		-rd cell_gds="$(CELL_GDS)" -rd slice_gds=$(M6_FINAL)/mda_slice.gds \
		-rd black_box_patterns="fakeregfile_*" -rd gds=$@ -r flow/mda_top/merge_gds.py,$(CHAIN)/logs/8_merge.log)
	@tail -1 $(CHAIN)/logs/8_merge.log

$(CHAIN_FINAL)/mda_top.png: $(CHAIN_FINAL)/mda_top.def flow/mda_top_eco/picture.py
	$(call logged,klayout -zz -rd def_file=$< -rd lefs="$(abspath $(TOP_LEFS))" -rd new=$(CHAIN)/new_cells.txt \
		-rd png=$@ -r flow/mda_top_eco/picture.py,$(CHAIN)/logs/8_picture.log)
	@tail -1 $(CHAIN)/logs/8_picture.log

# the hand-off parasitics, with coupling capacitance, each corner in a session of its own
$(CHAIN_FINAL)/mda_top_%.spef: $(CHAIN_FINAL)/mda_top.def flow/mda_top_eco/spef.tcl
	$(call logged,env SPEF_LEFS="$(filter-out $(SLICE_VIEWS_DIR)/mda_slice.lef,$(TOP_LEFS)) $(M6)/views/mda_slice.lef" \
		SPEF_DEF=$< SPEF_OUT=$@ SPEF_CORNER=$* SPEF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		openroad -no_init -exit flow/mda_top_eco/spef.tcl,$(CHAIN)/logs/8_spef_$*.log)
	@tail -1 $(CHAIN)/logs/8_spef_$*.log

# the start cells that the patch removes, which the sign-off configuration excepts from the placement freeze by
# name; the committed list must equal the one that the patch writes
CHAIN_REMOVED := signoff/mda_top_chain.removed.toml

chain-removed-list: $(CHAIN)/7_patch.done
	python3 scripts/eco_removed.py $(CHAIN)/removed_cells.txt | sed -e 's/eco-removed-list/chain-removed-list/' > $(CHAIN_REMOVED)

chain-removed-check: $(CHAIN)/7_patch.done
	@python3 scripts/eco_removed.py $(CHAIN)/removed_cells.txt | sed -e 's/eco-removed-list/chain-removed-list/' | \
		cmp -s - $(CHAIN_REMOVED) || \
		{ echo "chain: the patch removed other cells than $(CHAIN_REMOVED) lists; make chain-removed-list and review"; exit 1; }
	@echo "chain: $(CHAIN_REMOVED) lists the $$(grep -c . $(CHAIN)/removed_cells.txt) removed start cells"
