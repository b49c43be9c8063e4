# Release 1.3: the chain testbench, the three publish chain stages and the link arbiter of a patched copy of the
# sources, fed by twelve publish ports. Its runs must pass on release 1.3's copy, and its backlog run must fail on
# release 1.2's, which leaves slots of the request channel unused.

CHAIN_BENCH_RUNS := backlog take_bound held_offer

.PHONY: chain-bench chain-bench-bad

# file list of the RTL in copy $(1) with lists $(2), and testbench files $(3)
bench_list = { echo +incdir+$(abspath $(1))/rtl; echo $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	sed -e 's@^\([^/]\)@$(abspath .)/\1@' $(2); $(foreach file,$(3),echo $(file);) }

# runs $(2) of testbench $(3) in folder $(1), each passing only on a last line of BENCH PASS and failing only on one
# of BENCH FAIL with its count; $(4) is pass or fail, what each run must do
define bench_runs
	@cd $(1) && failed=; for run in $(2); do \
		$(call sim_bench,files.f,$(3)) +test=$$run +seed=1 > $$run.log 2>&1; status=$$?; \
		grep '^FIGURE' $$run.log; tail -1 $$run.log; \
		if test $$status -eq 0 && tail -1 $$run.log | grep -q '^BENCH PASS'; then result=pass; \
		elif tail -1 $$run.log | grep -q '^BENCH FAIL [0-9]* errors$$'; then result=fail; else result=broken; fi; \
		test $$result = $(4) || failed="$$failed $$run($$result)"; \
	done; test -z "$$failed" || { echo "$(1): runs that did not $(4):$$failed"; exit 1; }
endef

# the chain testbench of release 1.3's copy over RTL copy $(1) with lists $(2)
chain_bench_list = $(call bench_list,$(1),$(2),$(abspath $(CHAIN_SRC))/tb/mda_chain_tb.sv)

$(CHAIN)/chain_bench/files.f: $(CHAIN_SRC)/patched
	@mkdir -p $(@D)
	@$(call chain_bench_list,$(CHAIN_SRC),$(CHAIN_SLICE_LIST) $(CHAIN_TOP_LIST)) > $@

chain-bench: $(CHAIN)/chain_bench/files.f
	$(call bench_runs,$(CHAIN)/chain_bench,$(CHAIN_BENCH_RUNS),mda_chain_tb,pass)
	@echo "chain-bench: $(CHAIN_BENCH_RUNS) passed on release 1.3's publish chain"

$(CHAIN)/chain_bench_bad/files.f: $(ECO_SRC)/patched $(CHAIN_SRC)/patched
	@mkdir -p $(@D)
	@$(call chain_bench_list,$(ECO_SRC),$(ECO_SLICE_LIST) $(ECO_TOP_LIST)) > $@

# the run must come to its end and fail there with edges without a line counted
chain-bench-bad: $(CHAIN)/chain_bench_bad/files.f
	@cd $(CHAIN)/chain_bench_bad && if $(call sim_bench,files.f,mda_chain_tb) +test=backlog +seed=1 > backlog.log 2>&1 && \
		tail -1 backlog.log | grep -q '^BENCH PASS'; then echo "chain-bench-bad: backlog passed on release 1.2"; exit 1; fi
	@grep '^FIGURE backlog_idle' $(CHAIN)/chain_bench_bad/backlog.log; tail -1 $(CHAIN)/chain_bench_bad/backlog.log
	@tail -1 $(CHAIN)/chain_bench_bad/backlog.log | grep -q '^BENCH FAIL [0-9]* errors$$' || \
		{ echo "chain-bench-bad: backlog did not come to its end"; exit 1; }
	@awk '/^FIGURE backlog_idle_edges_/ { edges += $$3 } END { exit edges == 0 }' $(CHAIN)/chain_bench_bad/backlog.log || \
		{ echo "chain-bench-bad: no edge without a line was counted"; exit 1; }
	@echo "chain-bench-bad: failed as it should"
