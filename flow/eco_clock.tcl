source flow/settings.tcl
source flow/netlist_query.tcl
source rules/padding.tcl
source rules/clock_layers.tcl
source flow/clock_targets.tcl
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

# extracted clock arrivals at the slow corner
# The extracted figures reach the timer only through a SPEF. Only the slow corner is
# loaded, because with several corners the early arrival would be the fast corner's.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(LAYOUT_RC_RULES)
set spef [file rootname $::env(LAYOUT_OUT)]_before.spef
write_spef $spef
read_spef $spef

proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "eco: no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set leaves [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[get_property [get_property $pin instance] ref_name] ne $sram_master} {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin [clock_arrival $pin]]
    }
}
set arrivals [concat {*}[lmap {net entries} $leaves {lmap entry $entries {lindex $entry 1}}]]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "eco: %d core_clk registers from %.3f to %.3f ns, spread %.3f ns" \
    [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]

# skew trim
# The tree builder balances the branches behind clock gates coarsely, and the leaf nets
# into the SRAM channels route later than the estimates foretell, so the registers were
# 0.245 ns apart at the slow corner once routed (run r10). A leaf net whose earliest
# register stands more than the trim window before the latest register gets a buffer
# ahead of its registers, if the buffer's delay keeps its latest register at or before the
# latest of the tree. The window keeps 0.02 ns of the limit for the new wires.
set trim_cell sg13g2_buf_16
set trim_delay 0.15
set trim_window [expr {$skew_limit - 0.02}]
set floor [expr {$latest - $trim_window}]
set trims {}
set too_wide 0
dict for {net entries} $leaves {
    set net_arrivals [lmap entry $entries {lindex $entry 1}]
    if {[tcl::mathfunc::min {*}$net_arrivals] >= $floor} {
        continue
    }
    if {[tcl::mathfunc::max {*}$net_arrivals] + $trim_delay > $latest} {
        incr too_wide
        continue
    }
    lappend trims [lmap entry $entries {lindex $entry 0}]
}
puts [format "eco: %d leaf nets start before %.3f ns, %d of them too wide to trim" \
    [expr {[llength $trims] + $too_wide}] $floor $too_wide]

# edits
# Every cell that stands is locked while the new buffers are legalized, so that only they
# move, and the wires of each net whose pins changed are taken out for the router. A trim
# buffer stands beside the leaf buffer that it follows and joins that buffer's group, so
# that the net between them, now a trunk net held to the trunk layers, stays short. Placed
# amid its registers, a trim buffer inside an SRAM channel had that trunk net cross the
# channel's mouth, and the router took 37 um of it down to Metal1 to Metal3 there (run r16).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set touched {}
set index 0
foreach pins $trims {
    set old_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    set driver [net_driver $old_net]
    if {$driver eq ""} {
        error "eco: leaf net [$old_net getName] has no driver"
    }
    set driver_box [$driver getBBox]
    set driver_at [list [expr {[$driver_box xCenter] / double($dbu)}] [expr {[$driver_box yCenter] / double($dbu)}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trim_cell -load_pins $pins \
        -location $driver_at -buffer_name eco_trim_$index -net_name eco_trim_${index}_net]]
    $buffer rename eco_trim_$index
    set new_net [[$buffer findITerm X] getNet]
    $new_net rename eco_trim_${index}_net
    set group [[$driver getInst] getGroup]
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    lappend touched $old_net $new_net
    incr index
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A leaf net that now drives a trim buffer has become a trunk net.
apply_trunk_layers
global_route -end_incremental
puts "eco: $index trim buffers"

set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/eco_check.rpt
set report [open $report_dir/eco_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: router violations $violations"
check_antennas -report_file $report_dir/eco_antennas.rpt

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
