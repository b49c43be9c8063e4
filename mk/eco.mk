# Release 1.1: the feed counters as a functional ECO on the released top. The release's sources stay as they are;
# the patches in eco/ are applied to a copy of them.

ECO := $(BUILD)/mda_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := rtl tb model designs/mda_top.json
ECO_START ?= $(TOP)/5_eco.odb
ECO_FINAL := $(ECO)/final
ECO_SCRIPTS := flow/mda_top_eco/eco.tcl flow/mda_top_eco/setup.tcl flow/mda_top/setup.tcl $(LAYOUT_LIB) $(LAYOUT_HOOKS)
ECO_TOP_LIST := $(ECO_SRC)/top.f
ECO_SLICE_LIST := $(ECO_SRC)/slice.f

ECO_ENV = FLOW_BLOCK=mda_top FLOW_DIR=$(ECO) TECH_DIR=$(TECH) FLOW_THREADS=$(TOP_THREADS) \
	FLOW_SDC=$(TOP_SDC) FLOW_VT="$(TOP_VT)" SLICE_VIEWS=$(SLICE_VIEWS_DIR)

.PHONY: eco-src eco-synth eco-cones eco-patch eco-top eco-final eco-removed-list eco-removed-check eco-wrap eco-wrap-bad

# the patched copy of the sources, with file lists that name the copy

eco-src: $(ECO_SRC)/patched

$(ECO)/src.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),patch)

$(ECO_SRC)/patched: $(ECO)/src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's@^\(rtl/\)@$(ECO_SRC)/\1@' $(ECO_SRC)/rtl/slice.f > $(ECO_SLICE_LIST)
	@sed -e 's@^\(rtl/\)@$(ECO_SRC)/\1@' $(ECO_SRC)/rtl/top.f > $(ECO_TOP_LIST)
	@echo "eco: $(ECO_PATCHES) applied to a copy of the release's sources in $(ECO_SRC)"
	@touch $@

# the patched RTL synthesized whole with the release's script and settings

eco-synth: $(ECO)/synth/mda_top.v

$(ECO)/synth/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$(shell find $(ECO_SRC)/rtl -type f 2>/dev/null | sort) $(TOP_SDC) tools/synth.tcl,$(TOP_VT))

$(ECO)/synth/files.f: $(ECO)/synth/inputs.sha
	@mkdir -p $(@D)
	@{ echo +incdir+$(ECO_SRC)/rtl; cat $(ECO_SLICE_LIST) $(ECO_TOP_LIST); } > $@

$(ECO)/synth/mda_top.v: $(ECO)/synth/files.f $(TECH)/tech.done $(SLICE_VIEWS_DIR)/mda_slice_SS.lib
	$(call logged,env SYNTH_DIR=$(@D) TECH_DIR=$(TECH) FLOW_THREADS=$(TOP_THREADS) SYNTH_VT="$(TOP_VT)" \
		SYNTH_MACRO_LIBS=$(SLICE_VIEWS_DIR)/mda_slice_SS.lib SYNTH_FILES=$(@D)/files.f SYNTH_BLACKBOXES=mda_slice \
		SYNTH_RESETS="core_rst_n axi_rst_n tod_rst_n" SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN) mda_top,$(@D)/synth.log)
	@cat $(@D)/report.txt

# the registers that the change adds or changes, and their cones

eco-cones: $(ECO)/cones.tcl

ECO_LIBERTY = $(wildcard $(TECH)/lib/asap7sc7p5t_*_RVT_SS_*.lib $(TECH)/lib/asap7sc7p5t_*_LVT_SS_*.lib) \
	$(SLICE_VIEWS_DIR)/mda_slice_SS.lib

$(ECO)/cones.tcl: $(ECO)/synth/mda_top.v $(TOP)/synth/mda_top.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(TOP)/synth/mda_top.v --new $< --liberty $(ECO_LIBERTY) \
		--patch $@.partial --report $(ECO)/cones.txt
	@mv $@.partial $@

# the patch on the released routed database, then its route, the hold repair at the fast corner in each mode and
# the setup repair at the slow one, each followed by a route as in the release's ECO; the setup repairs run without
# hold checks, so the hold repair comes once more after the second setup round (its route had left a copy of a
# count 17.1 ps short at FF); the patch's hold buffers on start paths that hold at FF no longer needs are then taken
# out and their nets routed, a last setup repair with the hold checks closes what the last hold repair cost (-19.8 ps
# at the feed 3 event flop); last, nets over their slew or capacitance limit are buffered and routed

eco-patch: $(ECO)/7_patch.done
eco-top: $(ECO)/7_eco.done

$(ECO)/7_patch.done: $(ECO_START) $(ECO)/cones.tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(call logged,env $(ECO_ENV) ECO_START=$(ECO_START) ECO_CONES=$(ECO)/cones.tcl FLOW_ECO_STEP=patch FLOW_MODE=func \
		$(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$(ECO)/logs/7_patch.log)
	@grep '^eco:' $(ECO)/logs/7_patch.log
	$(call logged,env $(ECO_ENV) FLOW_ECO_STEP=route FLOW_MODE=func $(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$(ECO)/logs/7_patch_route.log)
	@touch $@

eco_step = $(call logged,env $(ECO_ENV) FLOW_ECO_STEP=$(1) FLOW_MODE=$(2) $(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$(ECO)/logs/7_eco_$(3).log)

$(ECO)/7_eco.done: $(ECO)/7_patch.done
	$(call eco_step,hold,func,hold_func)
	$(call eco_step,hold,shift,hold_shift)
	$(call eco_step,setup,func,setup)
	$(call eco_step,route,func,route)
	$(call eco_step,setup,func,setup_again)
	$(call eco_step,route,func,route_again)
	$(call eco_step,hold,func,hold_func_again)
	$(call eco_step,hold,shift,hold_shift_again)
	$(call eco_step,route,func,route_last)
	$(call eco_step,trim,func,trim)
	$(call eco_step,route,func,route_trim)
	$(call eco_step,close,func,close)
	$(call eco_step,route,func,route_close)
	$(call eco_step,slew,func,slew)
	$(call eco_step,route,func,route_slew)
	@cat $(ECO)/summary.txt
	@touch $@

# final database, netlist, constraints and parasitics, the GDS merged with the slices', and a picture that marks
# the new cells

eco-final: $(ECO_FINAL)/mda_top.gds $(ECO_FINAL)/mda_top.png

$(ECO_FINAL)/mda_top.def: $(ECO)/7_eco.done flow/mda_top_eco/final.tcl
	$(call logged,env $(ECO_ENV) $(LAYOUT_RUN) flow/mda_top_eco/final.tcl,$(ECO)/logs/8_final.log)
	@cat $(ECO)/summary.txt

$(ECO_FINAL)/mda_top.v: $(ECO_FINAL)/mda_top.def ;

$(ECO_FINAL)/mda_top.gds: $(ECO_FINAL)/mda_top.def $(SLICE_GDS) flow/mda_top/merge_gds.py
	$(call logged,klayout -zz -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$< \
		-rd lefs="$(abspath $(TOP_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd slice_gds=$(SLICE_GDS) \
		-rd black_box_patterns="fakeregfile_*" -rd gds=$@ -r flow/mda_top/merge_gds.py,$(ECO)/logs/8_merge.log)
	@tail -1 $(ECO)/logs/8_merge.log

$(ECO_FINAL)/mda_top.png: $(ECO_FINAL)/mda_top.def flow/mda_top_eco/picture.py
	$(call logged,klayout -zz -rd def_file=$< -rd lefs="$(abspath $(TOP_LEFS))" -rd new=$(ECO)/new_cells.txt \
		-rd png=$@ -r flow/mda_top_eco/picture.py,$(ECO)/logs/8_picture.log)
	@tail -1 $(ECO)/logs/8_picture.log

# the start cells that the patch removes, which the sign-off configuration excepts from the placement freeze by
# name; the committed list must equal the one that the patch writes
ECO_REMOVED := signoff/mda_top_eco.removed.toml

eco-removed-list: $(ECO)/7_patch.done
	python3 scripts/eco_removed.py $(ECO)/removed_cells.txt > $(ECO_REMOVED)

eco-removed-check: $(ECO)/7_patch.done
	@python3 scripts/eco_removed.py $(ECO)/removed_cells.txt | cmp -s - $(ECO_REMOVED) || \
		{ echo "eco: the patch removed other cells than $(ECO_REMOVED) lists; make eco-removed-list and review"; exit 1; }
	@echo "eco: $(ECO_REMOVED) lists the $$(grep -c . $(ECO)/removed_cells.txt) removed start cells"

# The wrap of the feed counters at 2^32: the run loads the count registers just below it, which only this build of
# the testbench may do, and counts across the wrap through the AXI port.
$(ECO)/wrap/files.f: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	@{ echo +incdir+$(abspath $(ECO_SRC))/rtl; echo +incdir+$(abspath $(ECO_SRC))/tb; echo +define+MDA_TB_PRELOAD; echo $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
		sed -e 's@^@$(abspath .)/@' $(ECO_SLICE_LIST) $(ECO_TOP_LIST); \
		echo $(abspath $(ECO_SRC))/model/ref/mda_ref_pkg.sv; echo $(abspath $(ECO_SRC))/tb/mda_tb.sv; } > $@

eco-wrap: $(ECO)/wrap/files.f
	@cd $(ECO)/wrap && $(call sim_bench,files.f,mda_tb) +test=feed_counters_wrap +seed=1 > simulation.log 2>&1; status=$$?; \
		tail -3 simulation.log; test $$status -eq 0 && tail -1 simulation.log | grep -q '^BENCH PASS' || \
		{ echo "eco-wrap: the wrap run failed"; exit 1; }
	@echo "eco-wrap: the feed counters read correctly across the wrap at 2^32"

# the ECO's parasitics for the hand-off, with coupling capacitance, each corner in a session of its own
$(ECO_FINAL)/mda_top_%.spef: $(ECO_FINAL)/mda_top.def flow/mda_top_eco/spef.tcl
	$(call logged,env SPEF_LEFS="$(TOP_LEFS)" SPEF_DEF=$< SPEF_OUT=$@ SPEF_CORNER=$* \
		SPEF_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules openroad -no_init -exit flow/mda_top_eco/spef.tcl,$(ECO)/logs/8_spef_$*.log)
	@tail -1 $(ECO)/logs/8_spef_$*.log

# the wrap run must fail on a count that stops at 2^32 - 1 instead of wrapping
eco-wrap-bad: $(ECO)/wrap/files.f
	@mkdir -p $(ECO)/wrap_bad
	@sed -e 's@/rtl/top/mda_event_counter.v$$@/../../../tests/cases/eco_wrap_bad/mda_event_counter.v@' $< | \
		sed -e 's@^.*/tests/cases/@$(abspath tests/cases)/@' > $(ECO)/wrap_bad/files.f
	@grep -q 'eco_wrap_bad/mda_event_counter.v' $(ECO)/wrap_bad/files.f || { echo "eco-wrap-bad: counter not replaced"; exit 1; }
	@cd $(ECO)/wrap_bad && if $(call sim_bench,files.f,mda_tb) +test=feed_counters_wrap +seed=1 > simulation.log 2>&1 && \
		tail -1 simulation.log | grep -q '^BENCH PASS'; then echo "eco-wrap-bad: the wrap run passed a saturating count"; exit 1; fi
	@grep -m1 'FEED.*ACCEPTED' $(ECO)/wrap_bad/simulation.log || { echo "eco-wrap-bad: no read of a feed counter failed"; exit 1; }
	@echo "eco-wrap-bad: failed as it should"
