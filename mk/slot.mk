# Release 1.4: the publish chain's slots as a functional ECO on release 1.3's routed top. The patches in eco/ are
# applied to a copy of the sources, after release 1.3's.

SLOT := $(BUILD)/mda_top_slot
SLOT_PATCHES := $(CHAIN_PATCHES) eco/slot_rtl.patch eco/slot_tb.patch eco/slot_bench.patch
SLOT_START ?= $(CHAIN)/7_eco.odb
SLOT_OLD_NETLIST := $(CHAIN)/synth/mda_top.v
SLOT_SETTINGS := flow/mda_top_slot/settings.tcl
SLOT_VIEWS := $(M6)/views
SLOT_VIEW_FILES = $(M6_VIEWS)
SLOT_SLICE_GDS = $(M6_FINAL)/mda_slice.gds
SLOT_REMOVED := signoff/mda_top_slot.removed.toml
SLOT_PREFIX := slot

$(eval $(call functional_eco,SLOT,slot,release14))
