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

# scan port buffers
# The scan stitch joins the chains to their ports after placement, so those ports get
# their buffers here, beside their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]] && ![string match {scan_out\[*} [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {double(max([$core xMin], min([$core xMax], [$box xCenter]))) / $dbu}]
    set y [expr {double(max([$core yMin], min([$core yMax], [$box yCenter]))) / $dbu}]
    set name [string map {[ _ ] {}} [$bterm getName]]_port
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -location [list $x $y] -buffer_name $name -net_name $name
    } else {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [sta::get_port_pin [get_ports [$bterm getName]]] \
            -location [list $x $y] -buffer_name $name -net_name $name
    }
}

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_clock_slack dplace
report_utilization dplace

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
