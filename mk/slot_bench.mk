# Release 1.4: the chain testbench and the top testbench's runs of the slot change. The chain testbench must pass on
# release 1.4's copy, and its slot check must fail on release 1.3's stage given release 1.4's ports. The top runs
# publish_rows, chain_slots, repeat_offer and lane_shares must pass on release 1.4, chain_slots and repeat_offer must
# fail on release 1.3, and lane_shares likewise in the one-lane build (MDA_LANES = 1), which make builds from a copy
# of each.

SLOT_CHAIN_RUNS := backlog take_bound held_offer
SLOT_TOP_RUNS := chain_slots repeat_offer
SLOT_TWO_LANE_RUNS := publish_rows chain_slots repeat_offer lane_shares
SLOT_ONE_LANE_RUNS := lane_shares chain_slots repeat_offer
SLOT_BENCHES := slot-bench slot-bench-bad slot-runs slot-runs-bad slot-one-lane slot-one-lane-bad

.PHONY: $(SLOT_BENCHES)

# testbench files: the chain testbench and the top testbench of release 1.4's copy
slot_chain_bench = $(abspath $(SLOT_SRC))/tb/mda_chain_tb.sv
slot_top_bench = $(abspath $(SLOT_SRC))/model/ref/mda_ref_pkg.sv $(abspath $(SLOT_SRC))/tb/mda_tb.sv

# the chain testbench on release 1.4
$(SLOT)/chain_bench/files.f: $(SLOT_SRC)/patched
	@mkdir -p $(@D)
	@$(call bench_list,$(SLOT_SRC),$(SLOT_SLICE_LIST) $(SLOT_TOP_LIST),$(slot_chain_bench)) > $@

slot-bench: $(SLOT)/chain_bench/files.f
	$(call bench_runs,$(SLOT)/chain_bench,$(SLOT_CHAIN_RUNS),mda_chain_tb,pass)
	@echo "slot-bench: $(SLOT_CHAIN_RUNS) passed on release 1.4's publish chain"

# release 1.3's stage with release 1.4's ports must leave slots unused in take_bound
$(SLOT)/chain_bench_bad/files.f: $(SLOT)/chain_bench/files.f $(CHAIN_SRC)/patched tests/cases/slot_bench_bad/ports.patch
	@mkdir -p $(@D)
	@cp $(CHAIN_SRC)/rtl/top/mda_chain_stage.v $(@D)/mda_chain_stage.v
	@patch -s $(@D)/mda_chain_stage.v < tests/cases/slot_bench_bad/ports.patch || \
		{ echo "slot-bench-bad: tests/cases/slot_bench_bad/ports.patch does not apply"; exit 1; }
	@sed -e 's@^.*/rtl/top/mda_chain_stage.v$$@$(abspath $(@D))/mda_chain_stage.v@' $< > $@
	@grep -q 'chain_bench_bad/mda_chain_stage.v' $@ || { echo "slot-bench-bad: stage not replaced"; exit 1; }

slot-bench-bad: $(SLOT)/chain_bench_bad/files.f
	$(call bench_runs,$(SLOT)/chain_bench_bad,take_bound,mda_chain_tb,fail)
	@grep -q '^FIGURE slots_unused [1-9]' $(SLOT)/chain_bench_bad/take_bound.log || \
		{ echo "slot-bench-bad: no unused slot was counted"; exit 1; }
	@echo "slot-bench-bad: release 1.3's stage fails as it should"

# the top runs of the publish chain on release 1.4, which the sign-off command's bench check leaves to its coverage
# and mutant checks
$(SLOT)/runs/files.f: $(SLOT_SRC)/patched
	@mkdir -p $(@D)
	@$(call bench_list,$(SLOT_SRC),$(SLOT_SLICE_LIST) $(SLOT_TOP_LIST),$(slot_top_bench)) > $@

slot-runs: $(SLOT)/runs/files.f
	$(call bench_runs,$(SLOT)/runs,$(SLOT_TWO_LANE_RUNS),mda_tb,pass)
	@echo "slot-runs: $(SLOT_TWO_LANE_RUNS) passed on release 1.4"

# the top runs on release 1.3's RTL
$(SLOT)/runs_bad/files.f: $(CHAIN_SRC)/patched $(SLOT_SRC)/patched
	@mkdir -p $(@D)
	@$(call bench_list,$(CHAIN_SRC),$(CHAIN_SLICE_LIST) $(CHAIN_TOP_LIST),$(slot_top_bench)) > $@

slot-runs-bad: $(SLOT)/runs_bad/files.f
	$(call bench_runs,$(SLOT)/runs_bad,$(SLOT_TOP_RUNS),mda_tb,fail)
	@echo "slot-runs-bad: $(SLOT_TOP_RUNS) fail on release 1.3 as they should"

# the one-lane builds: a copy of the RTL with MDA_LANES at 1
one_lane_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(2)/rtl $(1)/ && \
	sed -i -e 's/^`define MDA_LANES .*$$/`define MDA_LANES        1/' $(1)/rtl/mda_defs.vh && \
	grep -q '^`define MDA_LANES        1$$' $(1)/rtl/mda_defs.vh && \
	sed -e 's@^\(rtl/\)@$(1)/\1@' $(1)/rtl/slice.f > $(1)/slice.f && sed -e 's@^\(rtl/\)@$(1)/\1@' $(1)/rtl/top.f > $(1)/top.f

$(SLOT)/one_lane/files.f: $(SLOT_SRC)/patched
	@$(call one_lane_copy,$(SLOT)/one_lane/src,$(SLOT_SRC))
	@$(call bench_list,$(SLOT)/one_lane/src,$(SLOT)/one_lane/src/slice.f $(SLOT)/one_lane/src/top.f,$(slot_top_bench)) > $@

slot-one-lane: $(SLOT)/one_lane/files.f
	$(call bench_runs,$(SLOT)/one_lane,$(SLOT_ONE_LANE_RUNS),mda_tb,pass)
	@echo "slot-one-lane: $(SLOT_ONE_LANE_RUNS) passed on release 1.4 with one lane a slice"

$(SLOT)/one_lane_bad/files.f: $(CHAIN_SRC)/patched $(SLOT_SRC)/patched
	@$(call one_lane_copy,$(SLOT)/one_lane_bad/src,$(CHAIN_SRC))
	@$(call bench_list,$(SLOT)/one_lane_bad/src,$(SLOT)/one_lane_bad/src/slice.f $(SLOT)/one_lane_bad/src/top.f,$(slot_top_bench)) > $@

slot-one-lane-bad: $(SLOT)/one_lane_bad/files.f
	$(call bench_runs,$(SLOT)/one_lane_bad,lane_shares,mda_tb,fail)
	@echo "slot-one-lane-bad: lane_shares fails on release 1.3 with one lane a slice, as it should"
