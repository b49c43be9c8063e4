foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the upper layers hide the floorplan: show the cells, memories and lower wires
set hidden {}
foreach layer {M3 V3 M4 V4 M5 V5 M6} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$hidden $::env(PICTURE_PNG)
