# Sharjah-MDA build
.DEFAULT_GOAL := help
SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD := build
LEVELS := mda_slice mda_top

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include mk/model.mk
include mk/checks.mk

.PHONY: help ci signoff-quick signoff early check-floorplan handoff clean

help:
	@echo "make ci             what CI runs: bench, flow through placement, early checks, floorplan check"
	@echo "make signoff        every level from a clean checkout to GDS, then the whole sign-off"
	@echo "make model          protocol models"
	@echo "make handoff        hand-off views into build/handoff"

# bench, coverage and mutants on the sources
signoff-quick:
	signoff run signoff/mda_slice.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_mda_slice
	signoff run signoff/mda_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_mda_top

# constraints and taps on each placed level
early: place-slice place-top
	signoff run signoff/mda_slice.toml --early $(BUILD)/mda_slice/3_place.def --out $(BUILD)/signoff/early_mda_slice
	signoff run signoff/mda_top.toml --early $(BUILD)/mda_top/3_place.def --out $(BUILD)/signoff/early_mda_top

ci: signoff-quick place-slice place-top early check-floorplan

clean:
	rm -rf $(BUILD)/*
