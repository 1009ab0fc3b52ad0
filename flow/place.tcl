source flow/settings.tcl
source flow/netlist_query.tcl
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

# port buffers
# Every input and output port gets a buffer beside its pin. Port buffering leaves out the
# inputs that the constraints hold by case analysis, so scan_mode gets its buffer by hand.
# scan_en needs none here, because the scan stitch rebuilds its tree from the port down.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm scan_mode] getBBox]
set core [$block getCoreArea]
set port_x [expr {double(max([$core xMin], min([$core xMax], [$port_box xCenter]))) / $dbu}]
set port_y [expr {double(max([$core yMin], min([$core yMax], [$port_box yCenter]))) / $dbu}]
insert_buffer -buffer_cell $input_driver -net [get_nets scan_mode] -location [list $port_x $port_y] \
    -buffer_name scan_mode_port -net_name scan_mode_port

estimate_parasitics -placement
repair_design
regroup_channel_cells

report_utilization place
write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
