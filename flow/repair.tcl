source flow/settings.tcl
source flow/netlist_query.tcl
source flow/layout_report.tcl
source rules/padding.tcl
source rules/clock_layers.tcl
source $::env(LAYOUT_HOOKS)

set_thread_count $::env(LAYOUT_THREADS)

# corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_IN)

# The port budgets count from the mean clock arrival, which exists only once the tree is
# built, so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal3
use_extraction_rules $::env(LAYOUT_RC_RULES)

set_routing_layers -signal $signal_layers
apply_clock_layers
apply_padding

proc cell_count {} {
    return [llength [[ord::get_db_block] getInsts]]
}

estimate_parasitics -placement
report_clock_slack tree

# electrical limits
set before [cell_count]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
puts "repair: repair_design added [expr {[cell_count] - $before}] cells"

# setup
# Setup reads up to 0.6 ns worse on the global routes than on the placement. The repair
# sizes cells down for area only as far as this margin, so it keeps 0.5 ns in hand.
set setup_margin 0.5
set before [cell_count]
repair_timing -setup -setup_margin $setup_margin
puts "repair: setup repair added [expr {[cell_count] - $before}] cells"

# hold
# Hold into the SRAMs is large and its models are coarse, so hold is repaired with a margin
# at both corners.
set hold_margin 0.1
set before [cell_count]
repair_timing -hold -hold_margin $hold_margin
puts "repair: hold repair added [expr {[cell_count] - $before}] cells"

# electrical limits after timing repair
regroup_channel_cells
set before [cell_count]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
puts "repair: repair_design after timing repair added [expr {[cell_count] - $before}] cells"

# legalization
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack repair
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_fanout -max_capacitance -violators
report_utilization repair

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
