source flow/settings.tcl
source flow/layout_report.tcl
source rules/padding.tcl
source rules/clock_layers.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

set_routing_layers -signal $signal_layers
apply_clock_layers
apply_padding

# The target density follows the padded density of the main band, which holds nearly
# every cell, and not the core average, which the SRAM band dilutes.
set main_density [main_band_density]
set target_density [format %.2f [expr {$main_density + $density_margin}]]
puts [format "place: padded density of the main band %.3f, target density %.2f" $main_density $target_density]

# synthesis buffers, chosen before the cells had places
remove_buffers

if {$place_timing_driven} {
    global_placement -density $target_density -timing_driven
} else {
    global_placement -density $target_density
}

estimate_parasitics -placement
repair_design

report_utilization place
write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
