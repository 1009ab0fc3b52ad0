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
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
use_extraction_rules $::env(LAYOUT_RC_RULES)

set_routing_layers -signal $signal_layers
apply_clock_layers
apply_trunk_layers
hold_sram_inputs
apply_padding

# capacity
# Metal2 carries most pin access and Metal3 the rest, so they keep the most in reserve for
# the detailed router: 0.25 of Metal2 and 0.2 of Metal3. Metal3's cut is the lighter of the
# two because the nets into SRAM inputs are held to Metal3-Metal5 (hold_sram_inputs) and
# crowd onto Metal3 at the lower edge of the SRAM band, where a cut of 0.25 leaves gcell
# edges over capacity. Heavier cuts on Metal2 and Metal3 overflow the mouths of the lane
# channels. Over the SRAMs only Metal5 is open and its reserved tracks are obstructions
# already, so Metal4 and Metal5 get light cuts of 0.1 and 0.15.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15

set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# timing repair on the global routes
# The estimate here takes each wire's own layer, where the placement stages take Metal3
# for every signal wire. That reads slower than the placement did and about 0.7 ns slower
# than extraction on the read-back mux of the table commands. The setup repair here sizes
# every cell for slack and area, down to its margin. With 0.1 ns it sized the egress
# read-back path down and took its sign-off slack from +0.79 to +0.49 ns (runs r17 and
# r18), so it keeps 0.4 ns.
estimate_parasitics -global_routing
report_clock_slack routed_estimate
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.1
regroup_channel_cells

# Timing repair sizes drivers down and adds cells after the electrical repair, which left
# an action SRAM address pin over its slew limit, so the electrical repair runs again.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# antennas
# diodes at the SRAM inputs
# The SRAM's abstract gives an input 0.20 um2 of gate and about 14 um2 of its own metal, so
# some 130 um of route breaks the cumulative antenna ratio of 200, and the antenna repair
# here does not count the SRAM pin as the sign-off check does (one address net at 250.89
# in run r06). Every signal input that a tie cell does not hold gets a diode beside its pin,
# in the channel's group so that legalization keeps it there, once timing repair has left
# the nets as they will be routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_offset [expr {round(5.0 * $dbu)}]
set diodes_placed 0
set channels [sram_channels]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set sram_box [$inst getBBox]
    set channel [dict get $channels [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box xCenter] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xCenter]} {
            set x [expr {[$sram_box xMin] - $diode_offset - [$diode_master getWidth]}]
        } else {
            set x [expr {[$sram_box xMax] + $diode_offset}]
        }
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes_placed]
        $diode setLocation $x [$pin_box yCenter]
        $diode setPlacementStatus PLACED
        $channel addInst $diode
        [$diode findITerm A] connect $net
        incr diodes_placed
    }
}
puts "groute: $diodes_placed diodes at SRAM inputs"

global_route -start_incremental
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 30]
puts "groute: [llength $diodes] antenna diodes"
detailed_placement
check_placement -verbose
global_route -end_incremental

# final routes
# Incremental updates reroute only the touched nets in a few passes, and left 40 to 59
# tracks over the cut capacity at the channel mouths where a route from scratch had left
# 6 (run r10). The guides for detailed routing come from a last route from scratch.
# A route without overflow stores no congestion markers and leaves those of the first
# route in place, so they are cleared first: the markers after this route, one for each
# gcell edge over its cut capacity, are this route's own. Their count stays in the
# database for the rules report. The route writes its congestion report only when some
# edge is over, so an older report is removed first. Repairs may have put new nets into
# the SRAM inputs, so those are held to their layers again.
hold_sram_inputs
file delete -force $report_dir/groute_final_congestion.rpt
set congestion [$block findMarkerCategory "Global route"]
if {$congestion ne "NULL"} {
    odb::dbMarkerCategory_destroy $congestion
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/groute_final_congestion.rpt -verbose
set congestion [$block findMarkerCategory "Global route"]
set overflow_edges [expr {$congestion eq "NULL" ? 0 : [$congestion getMarkerCount]}]
odb::dbIntProperty_create $block final_groute_overflow_edges $overflow_edges
puts "groute: $overflow_edges gcell edges over their cut capacity after the final route"
check_antennas -report_file $report_dir/groute_antennas.rpt

# timing on the global routes
estimate_parasitics -global_routing
report_clock_slack groute
foreach corner {slow fast} {
    puts "groute: corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -corner slow -digits 3
report_check_types -max_slew -max_fanout -max_capacitance -violators

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
