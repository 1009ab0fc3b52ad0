source flow/settings.tcl
source flow/netlist_query.tcl
source rules/padding.tcl
source rules/clock_layers.tcl
source $::env(LAYOUT_HOOKS)

set_thread_count $::env(LAYOUT_THREADS)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

set_routing_layers -signal $signal_layers
apply_clock_layers
apply_trunk_layers
hold_sram_inputs
apply_padding

set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/droute_drc.rpt -verbose 1

# the check writes one entry a violation and nothing on a clean layout
detailed_route -check_only -output_drc $report_dir/droute_check.rpt
set report [open $report_dir/droute_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "droute: router violations $violations"
check_antennas -report_file $report_dir/droute_antennas.rpt

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
