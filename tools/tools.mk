ifndef TOOLS_MK
TOOLS_MK := 1

# synthesis: the script takes the top module as its word, settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# layout: a Tcl script of OpenROAD commands, run to its end
LAYOUT_RUN = env FLOW_EXTRACT_OPTIONS="$(LAYOUT_EXTRACT_OPTIONS)" laypnr -exit

# the router's own settings, sourced by the layout stages
LAYOUT_HOOKS = $(wildcard tools/hooks/*.tcl)

# The router's extraction keeps no parasitics of a layout with shorts unless it only feeds the timer, so
# every layout step's extraction gets this option through FLOW_EXTRACT_OPTIONS.
LAYOUT_EXTRACT_OPTIONS = -for_timing

# The option stays in the functional ECO too. Without it, the extraction refuses the layout between a repair and
# its route (RCX-0577), and on the released top it read hold at SS as -95.6 ps (TNS -27.7 ns) and setup as +44.5 ps,
# where sign-off reads +22.5 and +5.0 ps and the option gives +17.4 and +9.1 ps (runs/eco_extraction.rst).

# simulation and equivalence
SIM_RUN = poppy sim

# a bench from a file list: $(call sim_bench,LIST,TOP), and on a netlist with the
# kit's cell models, whose timing checks fire at zero delay: $(call sim_gates,LIST,TOP)
sim_bench = $(SIM_RUN) -f $(1) --top $(2)
sim_gates = $(SIM_RUN) -nospecify -f $(1) --top $(2)

EQUIV_RUN = eqcheck --config

endif
