CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 3_place
SLICE_CHECK_STAGE ?= $(CHECK_STAGE)
TOP_CHECK_STAGE ?= $(CHECK_STAGE)
CHECK_THREADS := 4
LEVEL_NETLISTS := $(CHECKS)/levels
SLICE_NETLIST := $(LEVEL_NETLISTS)/mda_slice_$(SLICE_CHECK_STAGE).v
TOP_NETLIST := $(LEVEL_NETLISTS)/mda_top_$(TOP_CHECK_STAGE).v
# the layouts and the slice's views that the checks read: the release's, or a later release's
CHECK_TOP ?= $(TOP)
CHECK_SLICE ?= $(SLICE)
CHECK_SLICE_VIEWS ?= $(SLICE_VIEWS_DIR)

.PHONY: checks flat-timing flat-timing-bad scan-shift scan-shift-slice scan-shift-top scan-shift-bad \
	reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-bad equiv-slice equiv-top equiv-bad \
	ir-budget ir-budget-bad

checks: flat-timing scan-shift reset-xcheck equiv-slice equiv-top ir-budget flat-timing-bad scan-shift-bad \
	reset-xcheck-bad equiv-bad ir-budget-bad

# Parasitics of each level at the stage checked, extracted in a session of each corner with that corner's libraries
# and at the top the slice's view of that corner. The kit has one extraction rule set, yet the same database gives a
# few resistances of the scan enable nets up to 3 ohms apart at SS and FF, with equal capacitance. The netlist is the same
# at every corner and is written with SS.
FLAT_CORNERS := SS FF
FLAT_SLICE_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(LEVEL_NETLISTS)/mda_slice_$(SLICE_CHECK_STAGE)_$(corner).spef)
FLAT_TOP_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(LEVEL_NETLISTS)/mda_top_$(TOP_CHECK_STAGE)_$(corner).spef)

$(FLAT_SLICE_SPEFS): $(LEVEL_NETLISTS)/mda_slice_$(SLICE_CHECK_STAGE)_%.spef: $(CHECK_SLICE)/$(SLICE_CHECK_STAGE).odb \
		scripts/flat_timing.tcl
	@mkdir -p $(@D)
	env FLAT_STEP=export TECH_DIR=$(TECH) FLAT_DIR=$(@D) FLAT_THREADS=$(CHECK_THREADS) FLAT_CORNER=$* FLAT_LEVEL=mda_slice \
		FLAT_STAGE=$(SLICE_CHECK_STAGE) FLAT_DB=$< FLAT_SDC=constraints/mda_slice_func.sdc \
		$(if $(filter SS,$*),FLAT_NETLIST=$(SLICE_NETLIST)) \
		$(LAYOUT_RUN) scripts/flat_timing.tcl > $(@:.spef=.log) 2>&1 || { tail -20 $(@:.spef=.log); exit 1; }

$(FLAT_TOP_SPEFS): $(LEVEL_NETLISTS)/mda_top_$(TOP_CHECK_STAGE)_%.spef: $(CHECK_TOP)/$(TOP_CHECK_STAGE).odb \
		$(CHECK_SLICE_VIEWS)/mda_slice_%.lib scripts/flat_timing.tcl
	@mkdir -p $(@D)
	env FLAT_STEP=export TECH_DIR=$(TECH) FLAT_DIR=$(@D) FLAT_THREADS=$(CHECK_THREADS) FLAT_CORNER=$* FLAT_LEVEL=mda_top \
		FLAT_STAGE=$(TOP_CHECK_STAGE) FLAT_DB=$< FLAT_SDC=constraints/mda_top_func.sdc \
		FLAT_BLOCK_LIBS=$(CHECK_SLICE_VIEWS)/mda_slice_$*.lib $(if $(filter SS,$*),FLAT_NETLIST=$(TOP_NETLIST)) \
		$(LAYOUT_RUN) scripts/flat_timing.tcl > $(@:.spef=.log) 2>&1 || { tail -20 $(@:.spef=.log); exit 1; }

$(SLICE_NETLIST): $(LEVEL_NETLISTS)/mda_slice_$(SLICE_CHECK_STAGE)_SS.spef ;

$(TOP_NETLIST): $(LEVEL_NETLISTS)/mda_top_$(TOP_CHECK_STAGE)_SS.spef ;

# flat timing across the hierarchy at SS and FF in both modes, a session each, one after another; the release's top
# is held to it in full, the ECO's may list a setup miss
FLAT_PENDING ?= none
FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift

# $(call flat_session,CORNER,MODE,REPORT AND LOG WITHOUT SUFFIX,MORE SETTINGS)
flat_session = env TECH_DIR=$(TECH) FLAT_DIR=$(LEVEL_NETLISTS) FLAT_THREADS=$(CHECK_THREADS) FLAT_PENDING=$(FLAT_PENDING) \
	FLAT_TOP_STAGE=$(TOP_CHECK_STAGE) FLAT_BLOCK_STAGE=$(SLICE_CHECK_STAGE) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
	FLAT_SDC=constraints/mda_top_$(2).sdc FLAT_REPORT=$(3).rpt $(4) $(LAYOUT_RUN) scripts/flat_timing.tcl > $(3).log 2>&1

# a session passes only by its exit status and its own verdict line
flat-timing: $(SLICE_NETLIST) $(TOP_NETLIST) $(FLAT_SLICE_SPEFS) $(FLAT_TOP_SPEFS)
	@passed=; pending=; failed=; \
	for session in $(FLAT_SESSIONS); do \
		corner=$${session%_*}; mode=$${session#*_}; base=$(CHECKS)/flat_timing_$$session; \
		$(call flat_session,$$corner,$$mode,$$base); status=$$?; \
		grep "^flat timing [A-Z]*: $$corner $$mode" $$base.log || tail -20 $$base.log; \
		if [ $$status -ne 0 ] || ! grep -q "^flat timing \(PASS\|PENDING\): $$corner $$mode:" $$base.log; then \
			failed="$$failed, $$corner $$mode"; \
		elif grep -q "^flat timing PENDING: $$corner $$mode:" $$base.log; then \
			pending="$$pending, $$corner $$mode"; \
		else \
			passed="$$passed, $$corner $$mode"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "flat timing FAIL:$${failed#,}$${pending:+; setup pending in$${pending#,}}$${passed:+; passed$${passed#,}}"; exit 1; fi; \
	if [ -n "$$pending" ]; then echo "flat timing PENDING: setup in$${pending#,}$${passed:+; passed$${passed#,}}"; exit 0; fi; \
	echo "flat timing PASS:$${passed#,}"

# the check must fail on hold at FF when the bad case's hold uncertainty is read after the top's constraints
FLAT_BAD := tests/cases/flat_timing_bad

flat-timing-bad: $(SLICE_NETLIST) $(TOP_NETLIST) $(FLAT_SLICE_SPEFS) $(FLAT_TOP_SPEFS)
	@mkdir -p $(CHECKS)/flat_bad
	@$(call flat_session,FF,func,$(CHECKS)/flat_bad/flat_timing_FF_func,FLAT_EXTRA_SDC=$(FLAT_BAD)/hold_uncertainty.sdc); \
		status=$$?; grep '^flat timing [A-Z]' $(CHECKS)/flat_bad/flat_timing_FF_func.log || \
		tail -20 $(CHECKS)/flat_bad/flat_timing_FF_func.log; \
		if [ $$status -ne 1 ]; then echo "flat-timing-bad: exit $$status, not a failed check"; exit 1; fi
	@grep -q '^flat timing FAIL: FF func: .*, hold wns -[0-9]' $(CHECKS)/flat_bad/flat_timing_FF_func.log || \
		{ echo "flat-timing-bad: no negative hold at FF"; exit 1; }
	@echo "flat-timing-bad: failed on hold at FF as it should"

# cell models: the kit's describe the regular threshold, and the low-threshold
# cells behave alike, so a renamed copy stands in for them

KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v)) $(KIT_CELLS)/empty.v
LOW_MODELS := $(addprefix $(CHECKS)/cells/low_,$(notdir $(KIT_MODELS)))
CELL_MODELS := $(KIT_MODELS) $(LOW_MODELS) rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v

$(CHECKS)/cells/low_%.v: $(KIT_CELLS)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# scan shift through every chain

SCAN_SHIFT = scripts/scan_shift/scan_shift.py
SCAN_BENCH = scripts/scan_shift/scan_shift_tb.sv
scan_shift = env SCAN_SIMULATOR="$(call sim_gates,$(abspath $(2))/files.f,scan_shift_tb)" \
	python3 $(SCAN_SHIFT) --top $(1) --out $(2) --bench $(SCAN_BENCH)

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SLICE_NETLIST) $(LOW_MODELS)
	$(call scan_shift,mda_slice,$(CHECKS)/scan_slice) --netlist $< --models $(CELL_MODELS)

scan-shift-top: $(SLICE_NETLIST) $(TOP_NETLIST) $(LOW_MODELS)
	$(call scan_shift,mda_top,$(CHECKS)/scan_top) --netlist $(SLICE_NETLIST) $(TOP_NETLIST) --models $(CELL_MODELS)

# the check must fail on a broken chain, a chain of two clocks, a flop left
# off the chains and a flop that does not shift
scan-shift-bad: $(LOW_MODELS)
	@if $(call scan_shift,scan_case,$(CHECKS)/scan_bad) --netlist tests/cases/scan_shift_bad/scan_case.v \
		--models $(CELL_MODELS) > $(CHECKS)/scan_bad.log 2>&1; then \
		cat $(CHECKS)/scan_bad.log; echo "scan-shift-bad: the check passed a bad netlist"; exit 1; fi
	@cat $(CHECKS)/scan_bad.log
	@for fault in 'chain 1: broken' 'chain 2: mixes clocks' 'scan flops on no chain' 'chain 3: scan_out is'; do \
		grep -q "$$fault" $(CHECKS)/scan_bad.log || { echo "scan-shift-bad: '$$fault' not found"; exit 1; }; \
	done
	@echo "scan-shift-bad: every fault found"

# four-state reset simulation from an unknown start

RESET_BENCH = scripts/reset_xcheck/reset_xcheck_tb.sv
RTL_SOURCES = $(shell sed -e 's@//.*@@' $(SLICE_RTL_LIST) $(TOP_RTL_LIST))

# the clock gate cell's own model stands in the RTL run
define reset_files
	@mkdir -p $(@D)
	@{ echo +incdir+$(abspath rtl); echo $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
		for file in $(RTL_SOURCES); do echo $(abspath .)/$$file; done; echo $(abspath $(RESET_BENCH)); } \
		| sed $(1) > $@
endef

reset_run = cd $(1) && $(call $(2),files.f,reset_xcheck_tb) > simulation.log 2>&1; status=$$?; \
	grep '^reset x check' simulation.log | sed 's/^/$(3): /' || tail -20 simulation.log; \
	grep -q '^reset x check: .* PASS$$' simulation.log && exit $$status; exit 1

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

$(CHECKS)/reset_rtl/files.f: $(SLICE_RTL_LIST) $(TOP_RTL_LIST) FORCE
	$(call reset_files,-e '')

reset-xcheck-rtl: $(CHECKS)/reset_rtl/files.f
	@$(call reset_run,$(<D),sim_bench,rtl)

$(CHECKS)/reset_netlist/files.f: $(SLICE_NETLIST) $(TOP_NETLIST) $(LOW_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(CELL_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) $(RESET_BENCH)) > $@

reset-xcheck-netlist: $(CHECKS)/reset_netlist/files.f
	@$(call reset_run,$(<D),sim_gates,netlist $(TOP_CHECK_STAGE))

# the check must fail on a synchronizer that passes no reset assertion
$(CHECKS)/reset_bad/files.f: $(SLICE_RTL_LIST) $(TOP_RTL_LIST) FORCE
	$(call reset_files,-e 's@/rtl/common/mda_sync.v$$@/tests/cases/reset_xcheck_bad/mda_sync.v@')

reset-xcheck-bad: $(CHECKS)/reset_bad/files.f
	@if ( $(call reset_run,$(<D),sim_bench,bad synchronizer) ); then \
		echo "reset-xcheck-bad: the check passed a bad synchronizer"; exit 1; fi
	@grep -q '^reset x check: .* FAIL$$' $(<D)/simulation.log || { echo "reset-xcheck-bad: no FAIL line"; exit 1; }
	@echo "reset-xcheck-bad: failed as it should"

# equivalence of the last netlist with the RTL, the slice a black box at the top

equiv-slice: $(SLICE_NETLIST) $(SLICE)/synth/mda_slice.v
	env EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/equiv.sh mda_slice $(CHECKS)/equiv_slice $< $(SLICE)/synth/stages \
		$(TECH) $(SLICE_RTL_LIST) -- core_clk

# the checker's time budget at the top, in seconds
EQUIV_TOP_BUDGET ?= 900

equiv-top: $(TOP_NETLIST) $(CHECK_TOP)/synth/mda_top.v
	env EQUIV_RUN="$(EQUIV_RUN)" EQUIV_BLACKBOXES=mda_slice EQUIV_BUDGET_S=$(EQUIV_TOP_BUDGET) tools/equiv/equiv.sh mda_top $(CHECKS)/equiv_top $< \
		$(CHECK_TOP)/synth/stages $(TECH) $(SLICE_RTL_LIST) $(TOP_RTL_LIST) -- core_clk axi_clk tod_clk

# the check must fail on a netlist with one gate changed
equiv-bad: $(SLICE_NETLIST) $(SLICE)/synth/mda_slice.v
	@mkdir -p $(CHECKS)/equiv_bad_input
	@sed '0,/ XOR2x2_ASAP7_75t_\([RL]\) /s// XNOR2x2_ASAP7_75t_\1 /' $< > $(CHECKS)/equiv_bad_input/mda_slice.v
	@! cmp -s $< $(CHECKS)/equiv_bad_input/mda_slice.v || { echo "equiv-bad: no gate to change"; exit 1; }
	@env EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/equiv.sh mda_slice $(CHECKS)/equiv_bad $(CHECKS)/equiv_bad_input/mda_slice.v \
		$(SLICE)/synth/stages $(TECH) $(SLICE_RTL_LIST) -- core_clk; status=$$?; \
		if [ $$status -ne 1 ]; then echo "equiv-bad: exit $$status, not a difference found"; exit 1; fi
	@echo "equiv-bad: failed as it should"

# static drop of both levels summed on each rail, each level also held to the share in its limits

IR_BUDGET = python3 scripts/ir_budget.py --budget 2.5 --limits signoff
IR_REPORTS ?= $(BUILD)/signoff/mda_slice/report.json $(BUILD)/signoff/mda_top/report.json
IR_BAD := tests/cases/ir_budget_bad
IR_OVER := $(IR_BAD)/over_budget/mda_slice/report.json $(IR_BAD)/over_budget/mda_top/report.json

ir-budget:
	$(IR_BUDGET) $(IR_REPORTS)

# a bad case must fail with every line of its expected.txt
define ir_budget_fails
	@if $(IR_BUDGET) $(2) > $(CHECKS)/ir_bad/$(1).log 2>&1; then \
		cat $(CHECKS)/ir_bad/$(1).log; echo "ir-budget-bad: $(1) passed"; exit 1; fi
	@sed 's/^/$(1): /' $(CHECKS)/ir_bad/$(1).log
	@while IFS= read -r line; do grep -qxF -- "$$line" $(CHECKS)/ir_bad/$(1).log || \
		{ echo "ir-budget-bad: $(1) lacks: $$line"; exit 1; }; done < $(IR_BAD)/$(1)/expected.txt
endef

# the check must fail on a level over its share, a sum over the budget with shares that allow it,
# a report without the ir check or a drop, and a report that is not there
ir-budget-bad:
	@mkdir -p $(CHECKS)/ir_bad
	$(call ir_budget_fails,over_budget,$(IR_OVER))
	$(call ir_budget_fails,loose_split,--limits $(IR_BAD)/loose_split $(IR_OVER))
	$(call ir_budget_fails,unparsed,$(IR_BAD)/unparsed/mda_slice/report.json $(IR_BAD)/unparsed/mda_top/report.json)
	$(call ir_budget_fails,missing,$(IR_BAD)/missing/mda_slice/report.json $(IR_BAD)/over_budget/mda_top/report.json)
	@echo "ir-budget-bad: every case failed as it should"
