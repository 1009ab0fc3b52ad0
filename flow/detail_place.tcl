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
