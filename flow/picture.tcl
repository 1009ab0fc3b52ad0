foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, SRAMs and pins, without wires
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Clock} {
    lappend options -display_option [list Nets/$kind false]
}
save_image -width 2400 {*}$options $::env(PICTURE_OUT)
