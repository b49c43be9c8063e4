# Release 1.3: the publish chain's repeat offer as a functional ECO on release 1.2's top, which is release 1.1's
# routed top over the revised slice. The patches in eco/ are applied to a copy of the sources, release 1.1's first.

CHAIN := $(BUILD)/mda_top_chain
CHAIN_PATCHES := $(ECO_PATCHES) eco/chain_rtl.patch eco/chain_tb.patch eco/chain_bench.patch
CHAIN_START ?= $(ECO)/7_eco.odb
CHAIN_OLD_NETLIST := $(ECO)/synth/mda_top.v
CHAIN_SETTINGS := flow/mda_top_chain/settings.tcl
CHAIN_VIEWS := $(M6)/views
CHAIN_VIEW_FILES = $(M6_VIEWS)
CHAIN_SLICE_GDS = $(M6_FINAL)/mda_slice.gds
CHAIN_REMOVED := signoff/mda_top_chain.removed.toml
# the start of the names of the cells and nets that the ECO makes, since release 1.1's took eco
CHAIN_PREFIX := chain

$(eval $(call functional_eco,CHAIN,chain,release13))
