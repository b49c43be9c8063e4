# A functional ECO on a routed top by release 1.1's method, for the releases after it:
# $(eval $(call functional_eco,NAME,word,release)). NAME is the prefix of the release's variables: NAME (its build
# folder), NAME_PATCHES, NAME_START (the routed database), NAME_OLD_NETLIST (the netlist that it was built from),
# NAME_SETTINGS, NAME_PREFIX (of the new cells and nets), NAME_REMOVED, and the slice under it: NAME_VIEWS (the folder
# of its views), NAME_VIEW_FILES and NAME_SLICE_GDS.
# The word names the targets and messages.

define functional_eco
$(1)_SRC := $$($(1))/src
$(1)_FINAL := $$($(1))/final
$(1)_SCRIPTS := $$($(1)_SETTINGS) $$(ECO_SCRIPTS)
$(1)_TOP_LIST := $$($(1)_SRC)/top.f
$(1)_SLICE_LIST := $$($(1)_SRC)/slice.f

$(1)_ENV = FLOW_BLOCK=mda_top FLOW_DIR=$$($(1)) TECH_DIR=$$(TECH) FLOW_THREADS=$$(TOP_THREADS) \
	FLOW_SDC=$$(TOP_SDC) FLOW_VT="$$(TOP_VT)" SLICE_VIEWS=$$($(1)_VIEWS) ECO_SETTINGS=$$($(1)_SETTINGS) \
	ECO_NAME_PREFIX=$$($(1)_PREFIX)

.PHONY: $(2)-src $(2)-synth $(2)-patch $(2)-top $(2)-final $(3) $(2)-removed-list $(2)-removed-check

$(3): $(2)-final $$($(1)_FINAL)/mda_top.png

# the patched copy of the sources, with file lists that name the copy

$(2)-src: $$($(1)_SRC)/patched

$$($(1))/src.sha: FORCE
	$$(call content_stamp,$$($(1)_PATCHES) $$(shell find $$(ECO_COPIED) -type f | sort),patch)

$$($(1)_SRC)/patched: $$($(1))/src.sha
	@rm -rf $$($(1)_SRC) && mkdir -p $$($(1)_SRC)
	@cp -r --parents $$(ECO_COPIED) $$($(1)_SRC)/
	@for patch in $$($(1)_PATCHES); do \
		patch -d $$($(1)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || { echo "$(2): $$$$patch does not apply"; exit 1; }; \
	done
	@sed -e 's@^\(rtl/\)@$$($(1)_SRC)/\1@' $$($(1)_SRC)/rtl/slice.f > $$($(1)_SLICE_LIST)
	@sed -e 's@^\(rtl/\)@$$($(1)_SRC)/\1@' $$($(1)_SRC)/rtl/top.f > $$($(1)_TOP_LIST)
	@echo "$(2): $$($(1)_PATCHES) applied to a copy of the release's sources in $$($(1)_SRC)"
	@touch $$@

# the patched RTL synthesized whole with the release's script and settings

$(2)-synth: $$($(1))/synth/mda_top.v

$$($(1))/synth/inputs.sha: $$($(1)_SRC)/patched FORCE
	$$(call content_stamp,$$(shell find $$($(1)_SRC)/rtl -type f 2>/dev/null | sort) $$(TOP_SDC) tools/synth.tcl,$$(TOP_VT))

$$($(1))/synth/files.f: $$($(1))/synth/inputs.sha
	@mkdir -p $$(@D)
	@{ echo +incdir+$$($(1)_SRC)/rtl; cat $$($(1)_SLICE_LIST) $$($(1)_TOP_LIST); } > $$@

$$($(1))/synth/mda_top.v: $$($(1))/synth/files.f $$(TECH)/tech.done $$($(1)_VIEWS)/mda_slice_SS.lib
	$$(call logged,env SYNTH_DIR=$$(@D) TECH_DIR=$$(TECH) FLOW_THREADS=$$(TOP_THREADS) SYNTH_VT="$$(TOP_VT)" \
		SYNTH_MACRO_LIBS=$$($(1)_VIEWS)/mda_slice_SS.lib SYNTH_FILES=$$(@D)/files.f SYNTH_BLACKBOXES=mda_slice \
		SYNTH_RESETS="core_rst_n axi_rst_n tod_rst_n" SYNTH_SDC=$$(TOP_SDC) $$(SYNTH_RUN) mda_top,$$(@D)/synth.log)
	@cat $$(@D)/report.txt

# the registers that the change adds or changes against the netlist that the start was built from, and their cones

$$($(1))/cones.tcl: $$($(1))/synth/mda_top.v $$($(1)_OLD_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $$($(1)_OLD_NETLIST) --new $$< --liberty $$(ECO_LIBERTY) \
		--patch $$@.partial --report $$($(1))/cones.txt --prefix $$($(1)_PREFIX)
	@mv $$@.partial $$@

# the patch on the routed start and its route, then the hold repair at the fast corner in each mode, the setup
# repair at the slow one and the repair of nets over their limits, each followed by a route

$(2)-patch: $$($(1))/7_patch.done
$(2)-top: $$($(1))/7_eco.done

$$($(1))/7_patch.done: $$($(1)_START) $$($(1))/cones.tcl $$($(1)_SCRIPTS) $$($(1)_VIEW_FILES)
	@mkdir -p $$($(1))/logs $$($(1))/reports
	$$(call logged,env $$($(1)_ENV) ECO_START=$$($(1)_START) ECO_CONES=$$($(1))/cones.tcl FLOW_ECO_STEP=patch \
		FLOW_MODE=func $$(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$$($(1))/logs/7_patch.log)
	@grep '^eco:' $$($(1))/logs/7_patch.log
	$$(call logged,env $$($(1)_ENV) FLOW_ECO_STEP=route FLOW_MODE=func $$(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$$($(1))/logs/7_patch_route.log)
	@touch $$@

$(2)_step = $$(call logged,env $$($(1)_ENV) FLOW_ECO_STEP=$$(1) FLOW_MODE=$$(2) $$(LAYOUT_RUN) flow/mda_top_eco/eco.tcl,$$($(1))/logs/7_eco_$$(3).log)

$$($(1))/7_eco.done: $$($(1))/7_patch.done
	$$(call $(2)_step,hold,func,hold_func)
	$$(call $(2)_step,hold,shift,hold_shift)
	$$(call $(2)_step,route,func,route)
	$$(call $(2)_step,setup,func,setup)
	$$(call $(2)_step,route,func,route_setup)
	$$(call $(2)_step,slew,func,slew)
	$$(call $(2)_step,route,func,route_slew)
	@cat $$($(1))/summary.txt
	@touch $$@

$$($(1))/7_eco.def $$($(1))/7_eco.odb: $$($(1))/7_eco.done ;

# final database, netlist, constraints and parasitics, the GDS merged with the slice's, and a picture that marks
# the new cells

$(2)-final: $$($(1)_FINAL)/mda_top.gds

$$($(1)_FINAL)/mda_top.def: $$($(1))/7_eco.done flow/mda_top_eco/final.tcl
	$$(call logged,env $$($(1)_ENV) $$(LAYOUT_RUN) flow/mda_top_eco/final.tcl,$$($(1))/logs/8_final.log)
	@cat $$($(1))/summary.txt

$$($(1)_FINAL)/mda_top.v: $$($(1)_FINAL)/mda_top.def ;

$$($(1)_FINAL)/mda_top.gds: $$($(1)_FINAL)/mda_top.def $$($(1)_SLICE_GDS) $$($(1)_VIEWS)/mda_slice.lef \
		flow/mda_top/merge_gds.py
	$$(call logged,klayout -zz -rd lyt=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$$< \
		-rd lefs="$$(abspath $$(filter-out $$(SLICE_VIEWS_DIR)/mda_slice.lef,$$(TOP_LEFS)) $$($(1)_VIEWS)/mda_slice.lef)" \
		-rd cell_gds="$$(CELL_GDS)" -rd slice_gds=$$($(1)_SLICE_GDS) \
		-rd black_box_patterns="fakeregfile_*" -rd gds=$$@ -r flow/mda_top/merge_gds.py,$$($(1))/logs/8_merge.log)
	@tail -1 $$($(1))/logs/8_merge.log

$$($(1)_FINAL)/mda_top.png: $$($(1)_FINAL)/mda_top.def flow/mda_top_eco/picture.py
	$$(call logged,klayout -zz -rd def_file=$$< -rd lefs="$$(abspath $$(TOP_LEFS))" -rd new=$$($(1))/new_cells.txt \
		-rd png=$$@ -r flow/mda_top_eco/picture.py,$$($(1))/logs/8_picture.log)
	@tail -1 $$($(1))/logs/8_picture.log

# the hand-off parasitics, with coupling capacitance, each corner in a session of its own
$$($(1)_FINAL)/mda_top_%.spef: $$($(1)_FINAL)/mda_top.def flow/mda_top_eco/spef.tcl
	$$(call logged,env SPEF_LEFS="$$(filter-out $$(SLICE_VIEWS_DIR)/mda_slice.lef,$$(TOP_LEFS)) $$($(1)_VIEWS)/mda_slice.lef" \
		SPEF_DEF=$$< SPEF_OUT=$$@ SPEF_CORNER=$$* SPEF_RULES=$$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		openroad -no_init -exit flow/mda_top_eco/spef.tcl,$$($(1))/logs/8_spef_$$*.log)
	@tail -1 $$($(1))/logs/8_spef_$$*.log

# the start cells that the patch removes, which the sign-off configuration excepts from the placement freeze by
# name; the committed list must equal the one that the patch writes

$(2)-removed-list: $$($(1))/7_patch.done
	python3 scripts/eco_removed.py $$($(1))/removed_cells.txt | sed -e 's/eco-removed-list/$(2)-removed-list/' > $$($(1)_REMOVED)

$(2)-removed-check: $$($(1))/7_patch.done
	@python3 scripts/eco_removed.py $$($(1))/removed_cells.txt | sed -e 's/eco-removed-list/$(2)-removed-list/' | \
		cmp -s - $$($(1)_REMOVED) || \
		{ echo "$(2): the patch removed other cells than $$($(1)_REMOVED) lists; make $(2)-removed-list and review"; exit 1; }
	@echo "$(2): $$($(1)_REMOVED) lists the $$$$(grep -c . $$($(1))/removed_cells.txt) removed start cells"
endef
