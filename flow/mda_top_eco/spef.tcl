foreach lef $::env(SPEF_LEFS) {
    read_lef $lef
}
read_def $::env(SPEF_DEF)

# Coupling capacitance comes from this extraction, as sign-off extracts, because the router's own extraction
# with coupling disagrees with sign-off on the released top (runs/eco_extraction.rst). The kit has one rule set,
# so each corner's file carries the same RC.
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_OUT)
puts "spef: $::env(SPEF_OUT) for $::env(SPEF_CORNER), [file size $::env(SPEF_OUT)] bytes"
