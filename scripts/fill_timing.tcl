foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
read_spef $::env(FILL_SPEF)

# constraints, as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals while the SDC is read, and the timer keeps the
# port loads of that moment. Reading the SPEF again brings the set_load of the SDC in.
read_spef $::env(FILL_SPEF)

# reports
set out $::env(FILL_REPORTS)
set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
puts $annotation
foreach side {max min} word {setup hold} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > $out/$word.rpt
    report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end \
        -digits 4 > $out/${word}_ends.rpt
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "fill timing: %s %s worst %.4f ns total %.4f ns failing %d" \
        $::env(FILL_LABEL) $word [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
}
