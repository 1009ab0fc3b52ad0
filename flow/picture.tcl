foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, SRAMs and pins, without wires, or with the clock wires on Metal4 and Metal5
set clock_wires [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set shown [expr {$clock_wires && $layer in {Metal4 Metal5}}]
    lappend options -display_option [list Layers/$layer $shown]
}
foreach kind {Signal Power Ground Clock} {
    set shown [expr {$clock_wires && $kind eq "Clock"}]
    lappend options -display_option [list Nets/$kind $shown]
}
save_image -width 2400 {*}$options $::env(PICTURE_OUT)
