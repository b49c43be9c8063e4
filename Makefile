# Sharjah-MDA build
.DEFAULT_GOAL := help
SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD := build
LEVELS := mda_slice mda_top

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include mk/eco.mk
include mk/model.mk
include mk/checks.mk
include mk/m6.mk
include mk/functional_eco.mk
include mk/chain.mk
include mk/slot.mk
include mk/chain_bench.mk
include mk/slot_bench.mk
include mk/handoff.mk

# the last stage that each level reaches in CI, and its router report
SLICE_LAST ?= 6_eco
SLICE_LAST_DRC ?= 6_eco_drc.rpt
TOP_LAST ?= 5_eco
TOP_LAST_DRC ?= 5_eco_drc.rpt

.PHONY: help bumps ci test flow-all flow-patch bench-check early early-slice early-top gate gate-slice gate-top gate-eco gate-bad signoff signoff-release-top \
	signoff-release11 signoff-release12 signoff-release13 checks-eco checks-m6 checks-chain checks-slot equiv-eco equiv-chain equiv-slot \
	gate-chain gate-slot early-eco early-chain early-slot handoff clean

help:
	@echo "make ci                   what CI runs: bench, coverage and mutants; both levels and the ECO through routing;"
	@echo "                          early constraint checks, the flow gate, the floorplan and scan targets, equivalence"
	@echo "make signoff              release 1.4 from a clean checkout: the layouts that it stands on, the publish chain's"
	@echo "                          slot ECO, the whole sign-off of both levels of release 1.4, the own checks and the hand-off"
	@echo "make signoff-release13    the whole sign-off of release 1.3: the revised slice and the repeat offer's ECO"
	@echo "make signoff-release12    the whole sign-off of release 1.2: the revised slice and release 1.1's top over it"
	@echo "make signoff-release11    the whole sign-off of release 1.1: the slice and the ECO's top, and their own checks"
	@echo "make signoff-release-top  the whole sign-off of release 1.0's top"
	@echo "make model                protocol models (outside CI)"

# bench, coverage and mutants on the sources
# (the top's are release 1.4's, on the patched sources)
bench-check: slot-src
	signoff run signoff/mda_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_mda_slice
	signoff run signoff/mda_top_slot.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_mda_top_slot

# constraints and taps on each placed level, each in a job of its own
early: early-slice early-top early-eco

early-slice: place-slice
	signoff run signoff/mda_slice.toml --early $(SLICE)/3_place.def --out $(BUILD)/signoff/early_mda_slice

early-top: place-top
	signoff run signoff/mda_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/early_mda_top

# the ECOs' constraints on their placed patches
early-eco: $(ECO)/7_patch.done
	signoff run signoff/mda_top_eco.toml --early $(ECO)/7_patch.def --out $(BUILD)/signoff/early_mda_top_eco

early-chain: $(CHAIN)/7_patch.done
	signoff run signoff/mda_top_chain.toml --early $(CHAIN)/7_patch.def --out $(BUILD)/signoff/early_mda_top_chain

early-slot: $(SLOT)/7_patch.done
	signoff run signoff/mda_top_slot.toml --early $(SLOT)/7_patch.def --out $(BUILD)/signoff/early_mda_top_slot

# unconstrained ends, illegal macros, open supplies, unrouted nets, router faults and negative slack,
# unless signoff/pending lists them
GATE = $(LAYOUT_RUN) scripts/flow_gate.tcl

# one session a corner, as sign-off times them
define gate_run
	@status=0; for corner in SS FF; do \
		env $(1) GATE_CORNER=$$corner GATE_STAGE=$(2) GATE_DRC=$(3) GATE_SDC=$(4) \
			$(GATE) > $(5)/logs/gate_$$corner.log 2>&1 || status=1; \
		grep '^gate' $(5)/logs/gate_$$corner.log || tail -20 $(5)/logs/gate_$$corner.log; \
	done; exit $$status
endef

gate-slice: $(SLICE)/$(SLICE_LAST).odb
	$(call gate_run,$(SLICE_ENV),$(SLICE_LAST),$(SLICE_LAST_DRC),constraints/mda_slice_func.sdc,$(SLICE))

gate-top: $(TOP)/$(TOP_LAST).odb
	$(call gate_run,$(TOP_ENV),$(TOP_LAST),$(TOP_LAST_DRC),constraints/mda_top_func.sdc,$(TOP))

# the gate must fail on a placed database taken for a routed one, and on a clock without port budgets
gate-bad: $(SLICE)/3_place.odb $(SLICE)/2_floorplan.odb
	@mkdir -p $(BUILD)/gate_bad && cp $(SLICE)/3_place.odb $(BUILD)/gate_bad/5_route.odb
	@if env $(SLICE_ENV) FLOW_DIR=$(BUILD)/gate_bad GATE_CORNER=SS GATE_STAGE=5_route GATE_DRC=none.rpt \
		GATE_SDC=constraints/mda_slice_func.sdc $(GATE) > $(BUILD)/gate_bad/gate.log 2>&1; then \
		grep '^gate' $(BUILD)/gate_bad/gate.log; echo "gate-bad: the gate passed an unrouted database"; exit 1; fi
	@grep '^gate' $(BUILD)/gate_bad/gate.log
	@grep -q 'unrouted .* FAIL' $(BUILD)/gate_bad/gate.log || { echo "gate-bad: unrouted nets not found"; exit 1; }
	@if env $(SLICE_ENV) FLOW_SDC=tests/cases/gate_bad/clock_only.sdc GATE_CORNER=SS GATE_STAGE=3_place GATE_DRC=none.rpt GATE_SDC=tests/cases/gate_bad/clock_only.sdc \
		$(GATE) > $(BUILD)/gate_bad/gate_sdc.log 2>&1; then \
		grep '^gate' $(BUILD)/gate_bad/gate_sdc.log; echo "gate-bad: the gate passed unconstrained ports"; exit 1; fi
	@grep '^gate.*unconstrained' $(BUILD)/gate_bad/gate_sdc.log
	@grep -q 'unconstrained .* FAIL' $(BUILD)/gate_bad/gate_sdc.log || { echo "gate-bad: unconstrained ends not found"; exit 1; }
	@cp $(SLICE)/2_floorplan.odb $(BUILD)/gate_bad/3_place.odb
	@if env $(SLICE_ENV) FLOW_DIR=$(BUILD)/gate_bad GATE_CORNER=FF GATE_STAGE=3_place GATE_DRC=none.rpt \
		GATE_SDC=constraints/mda_slice_func.sdc $(GATE) > $(BUILD)/gate_bad/gate_ports.log 2>&1; then \
		grep '^gate' $(BUILD)/gate_bad/gate_ports.log; echo "gate-bad: the gate passed ports without buffers"; exit 1; fi
	@grep '^gate.*ports' $(BUILD)/gate_bad/gate_ports.log
	@grep -q 'ports .* FAIL' $(BUILD)/gate_bad/gate_ports.log || { echo "gate-bad: unbuffered ports not found"; exit 1; }
	@echo "gate-bad: the gate fails as it should"

gate-eco: $(ECO)/7_eco.done
	$(call gate_run,$(ECO_ENV) GATE_NAME=mda_top_eco,7_eco,7_eco_drc.rpt,constraints/mda_top_func.sdc,$(ECO))

gate-chain: $(CHAIN)/7_eco.done
	$(call gate_run,$(CHAIN_ENV) GATE_NAME=mda_top_chain,7_eco,7_eco_drc.rpt,constraints/mda_top_func.sdc,$(CHAIN))

gate-slot: $(SLOT)/7_eco.done
	$(call gate_run,$(SLOT_ENV) GATE_NAME=mda_top_slot,7_eco,7_eco_drc.rpt,constraints/mda_top_func.sdc,$(SLOT))

gate: gate-slice gate-top gate-eco gate-bad

# both levels at full size through their last stage; the top reads the slice's views
flow-all: flow-patch
	$(MAKE) $(ECO)/7_eco.done

# the same up to the ECO's placed patch
# (eco-top names the released top's ECO stage and the functional ECO after it, so the former is named by its file)
flow-patch:
	$(MAKE) eco-slice views-slice
	$(MAKE) $(TOP)/5_eco.odb
	$(MAKE) eco-patch

# every check runs, and the run fails if any of them fails: the checks that need no routed ECO run beside the
# first ECO's repair and routing, release 1.3's ECO beside the checks that need release 1.1's, release 1.4's ECO
# after it, and its gate, equivalence and M6 check after that (not after a failed ECO, whose stages the next make
# would only run again)
CI_STAGES = SLICE_CHECK_STAGE=$(SLICE_LAST) TOP_CHECK_STAGE=$(TOP_LAST)

ci:
	$(MAKE) -j2 bench-check flow-patch
	@status=0; \
	$(MAKE) -k -j4 $(ECO)/7_eco.done early gate-slice gate-top gate-bad check-floorplan check-floorplan-bad \
		equiv-slice eco-wrap eco-wrap-bad abstract-bad ir-budget-bad handoff-bad \
		gate-m6 m6-bands m6-bands-bad views-m6 $(SLOT)/cones.tcl $(SLOT_BENCHES) \
		$(CI_STAGES) || status=1; \
	if test -e $(ECO)/7_eco.done; then $(MAKE) -k $(SLOT)/7_patch.done $(CI_STAGES) || status=1; \
	else echo "ci: release 1.1's ECO did not build, so the ECOs of releases 1.3 and 1.4 cannot run"; status=1; fi; \
	if test -e $(SLOT)/7_patch.done; then $(MAKE) -k -j3 $(SLOT)/7_eco.done early-slot slot-removed-check $(CI_STAGES) || status=1; \
	else echo "ci: release 1.4's patch did not build, so its repair and early checks cannot run"; status=1; fi; \
	if test -e $(SLOT)/7_eco.done; then $(MAKE) -k -j3 gate-slot equiv-slot check-floorplan-m6 check-floorplan-m6-bad \
		M6_TOP_DEF=$(SLOT)/7_eco.def $(CI_STAGES) || status=1; \
	else echo "ci: release 1.4's ECO did not build, so its flow gate, equivalence and M6 check cannot run"; status=1; fi; \
	exit $$status

test: ci

# the own checks on the ECO's layout and the patched sources, beside the slice's
ECO_CHECKS = CHECK_TOP=$(ECO) TOP_CHECK_STAGE=7_eco TOP_RTL_LIST=$(ECO_TOP_LIST) CHECKS=$(BUILD)/checks_eco \
	SLICE_CHECK_STAGE=$(SLICE_LAST) IR_REPORTS="$(BUILD)/signoff/mda_slice/report.json $(BUILD)/signoff/mda_top_eco/report.json" \
	FLAT_PENDING=signoff/pending

equiv-eco: $(ECO)/7_eco.done
	$(MAKE) equiv-top $(ECO_CHECKS)

checks-eco: $(ECO)/7_eco.done
	$(MAKE) -k checks $(ECO_CHECKS)

# the same on release 1.2: the ECO's top over the revised slice
M6_CHECKS = CHECK_TOP=$(ECO) TOP_CHECK_STAGE=7_eco TOP_RTL_LIST=$(ECO_TOP_LIST) CHECKS=$(BUILD)/checks_m6 \
	CHECK_SLICE=$(M6) SLICE_CHECK_STAGE=7_m6 CHECK_SLICE_VIEWS=$(M6)/views \
	IR_REPORTS="$(BUILD)/signoff/mda_slice_m6/report.json $(BUILD)/signoff/mda_top_m6/report.json" FLAT_PENDING=signoff/pending

checks-m6: $(ECO)/7_eco.done $(M6_VIEWS)
	$(MAKE) -k checks $(M6_CHECKS)

# The same on release 1.3: the publish chain's ECO over the revised slice. With the usual 900 s the equivalence
# checker spent its share on a search for a relation between the registers and gave no answer (run P4, 614 s); with
# 2400 s it chose another way first and proved the netlist in 13 s.
CHAIN_CHECKS = CHECK_TOP=$(CHAIN) TOP_CHECK_STAGE=7_eco TOP_RTL_LIST=$(CHAIN_TOP_LIST) CHECKS=$(BUILD)/checks_chain \
	EQUIV_TOP_BUDGET=2400 \
	CHECK_SLICE=$(M6) SLICE_CHECK_STAGE=7_m6 CHECK_SLICE_VIEWS=$(M6)/views \
	IR_REPORTS="$(BUILD)/signoff/mda_slice_m6/report.json $(BUILD)/signoff/mda_top_chain/report.json" FLAT_PENDING=signoff/pending

equiv-chain: $(CHAIN)/7_eco.done
	$(MAKE) equiv-top $(CHAIN_CHECKS)

checks-chain: $(CHAIN)/7_eco.done $(M6_VIEWS)
	$(MAKE) -k checks $(CHAIN_CHECKS)

# the same on release 1.4: the slot ECO over the revised slice, with release 1.3's equivalence budget
SLOT_CHECKS = CHECK_TOP=$(SLOT) TOP_CHECK_STAGE=7_eco TOP_RTL_LIST=$(SLOT_TOP_LIST) CHECKS=$(BUILD)/checks_slot \
	EQUIV_TOP_BUDGET=2400 \
	CHECK_SLICE=$(M6) SLICE_CHECK_STAGE=7_m6 CHECK_SLICE_VIEWS=$(M6)/views \
	IR_REPORTS="$(BUILD)/signoff/mda_slice_m6/report.json $(BUILD)/signoff/mda_top_slot/report.json" FLAT_PENDING=signoff/pending

equiv-slot: $(SLOT)/7_eco.done
	$(MAKE) equiv-top $(SLOT_CHECKS)

checks-slot: $(SLOT)/7_eco.done $(M6_VIEWS)
	$(MAKE) -k checks $(SLOT_CHECKS)

# release 1.4 to GDS from a clean checkout, with the layouts that it stands on (the slice and top of release 1.0,
# release 1.1's ECO, release 1.2's slice and release 1.3's ECO, whose final DEF its configuration freezes against),
# then the whole sign-off of both its levels, the own checks and the hand-off (the runs' figures are recorded in
# runs/signoff.csv, which the next run's record check compares with)
SIGNOFF_CORES ?= 8

signoff:
	$(MAKE) final-slice views-slice
	$(MAKE) eco-top
	$(MAKE) $(ECO)/7_eco.done
	$(MAKE) final-m6 views-m6
	$(MAKE) $(CHAIN_FINAL)/mda_top.def
	$(MAKE) release14
	signoff run signoff/mda_slice_m6.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_slice_m6
	signoff run signoff/mda_top_slot.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_top_slot
	$(MAKE) checks-slot check-floorplan check-floorplan-m6 check-floorplan-m6-bad m6-bands m6-bands-bad m6-gds \
		gate-m6 gate-slice gate-slot gate-bad abstract-bad handoff-bad eco-wrap eco-wrap-bad slot-removed-check \
		$(SLOT_BENCHES) M6_TOP_DEF=$(SLOT)/7_eco.def SLICE_CHECK_STAGE=$(SLICE_LAST) TOP_CHECK_STAGE=$(TOP_LAST)
	$(MAKE) handoff

# release 1.3's whole sign-off: the revised slice and the repeat offer's ECO, and their own checks
signoff-release13:
	$(MAKE) final-slice views-slice
	$(MAKE) eco-top final-top
	$(MAKE) eco-final
	$(MAKE) release12
	$(MAKE) release13
	signoff run signoff/mda_slice_m6.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_slice_m6
	signoff run signoff/mda_top_chain.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_top_chain
	$(MAKE) checks-chain check-floorplan check-floorplan-m6 check-floorplan-m6-bad m6-bands m6-bands-bad m6-gds \
		gate-m6 gate-slice gate-chain gate-bad abstract-bad handoff-bad eco-wrap eco-wrap-bad chain-removed-check \
		chain-bench chain-bench-bad \
		M6_TOP_DEF=$(CHAIN)/7_eco.def SLICE_CHECK_STAGE=$(SLICE_LAST) TOP_CHECK_STAGE=$(TOP_LAST)

# release 1.2's whole sign-off: the revised slice and release 1.1's top over it, and their own checks
signoff-release12:
	$(MAKE) final-slice views-slice
	$(MAKE) eco-top final-top
	$(MAKE) eco-final
	$(MAKE) release12
	signoff run signoff/mda_slice_m6.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_slice_m6
	signoff run signoff/mda_top_m6.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_top_m6
	$(MAKE) checks-m6 check-floorplan check-floorplan-m6 check-floorplan-m6-bad m6-bands m6-bands-bad m6-gds \
		m6-top-same m6-top-same-bad gate-m6 \
		gate-slice gate-eco gate-bad abstract-bad handoff-bad eco-wrap eco-wrap-bad eco-removed-check \
		SLICE_CHECK_STAGE=$(SLICE_LAST) TOP_CHECK_STAGE=$(TOP_LAST)

# release 1.1's whole sign-off: the slice of release 1.0 and the ECO's top, and the own checks on its layout
signoff-release11:
	$(MAKE) final-slice views-slice
	$(MAKE) eco-top final-top
	$(MAKE) eco-final
	signoff run signoff/mda_slice.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_slice
	signoff run signoff/mda_top_eco.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_top_eco
	$(MAKE) checks-eco check-floorplan gate-slice gate-eco gate-bad abstract-bad eco-wrap eco-wrap-bad \
		eco-removed-check SLICE_CHECK_STAGE=$(SLICE_LAST) TOP_CHECK_STAGE=$(TOP_LAST)

# the released top's own sign-off
signoff-release-top:
	$(MAKE) final-slice views-slice
	$(MAKE) eco-top final-top
	signoff run signoff/mda_top.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/mda_top

# the bump plan as the sign-off configuration's feed points
bumps: $(TOP)/2_floorplan.odb
	{ echo "# feed points at the bumps, copied by \`make bumps\` from the floorplan's bump plan (flow/mda_top/pdn.tcl)"; \
		echo "[power]"; cat $(TOP)/power_sources.toml; } > signoff/mda_top.bumps.toml

clean:
	rm -rf $(BUILD)/*
