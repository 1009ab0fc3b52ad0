source flow/settings.tcl
source flow/layout_report.tcl
source rules/padding.tcl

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
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# fill
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement sg13g2_fill_*
check_placement -verbose

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and the DEF are written before any extraction, which would drop the
# router's patches.
write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def

# timing on the routed wires
estimate_parasitics -global_routing
report_clock_slack final
foreach corner {slow fast} {
    puts "final: corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_fanout -max_capacitance -violators

# slew at the SRAM inputs by corner
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
foreach corner {slow fast} {
    with_output_to_variable violators {report_check_types -max_slew -corner $corner -violators}
    puts $violators
    set sram_violations 0
    foreach line [split $violators \n] {
        if {[regexp {^(\S+)/} $line -> inst] && [lsearch -exact $srams $inst] >= 0} {
            incr sram_violations
        }
    }
    puts "final: corner $corner, SRAM pins over their slew limit: $sram_violations"
}
report_utilization final
