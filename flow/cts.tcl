source flow/settings.tcl
source flow/netlist_query.tcl
source flow/layout_report.tcl
source rules/padding.tcl
source rules/clock_layers.tcl
source flow/clock_targets.tcl
source $::env(LAYOUT_HOOKS)

set_thread_count $::env(LAYOUT_THREADS)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -signal -layer Metal3

# Estimated on Metal5 alone, the SRAM lead read 1.00 ns at the tree and 1.15 ns once
# routed (run r06), and the register spread 0.13 and 0.27 ns. With the estimates taken
# from the extraction rules, the lead came to 1.02 to 1.06 ns once routed (run r10).
set_wire_rc -clock -layer Metal3
use_extraction_rules $::env(LAYOUT_RC_RULES)

set_routing_layers -signal $signal_layers
apply_clock_layers
apply_padding

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# trunk and branch settings
set trunk_cell sg13g2_buf_16
set branch_cell sg13g2_buf_8
set sram_delay_cell sg13g2_buf_4
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_fanout 8
# The tree builder keeps 0.05 ns of the skew limit for the scatter that routing adds.
set max_skew [expr {$skew_limit - 0.05}]
set max_sink_slew 0.22
set sram_lead_tolerance 0.08

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc sta_pins {iterms} {
    return [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
}

# Insert one buffer ahead of the given pins, with fixed instance and net names so that
# reports can find the trunk. Without -buffer_name and -net_name the command crashes. The
# net takes a suffix, because a netlist may not give a cell and a net one name.
proc place_buffer {cell name location pins} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net]
    set db_inst [sta::sta_to_db_inst $inst]
    $db_inst rename $name
    [[$db_inst findITerm X] getNet] rename ${name}_net
    return $db_inst
}

proc input_pin {inst} {
    return [sta::db_to_sta_pin [$inst findITerm A]]
}

# core_clk sinks by half
set west_sinks {}
set east_sinks {}
set west_srams {}
set east_srams {}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    lassign [pin_centre $iterm] x y
    set side [expr {$x < $middle_x ? "west" : "east"}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ${side}_srams $iterm
    } else {
        lappend ${side}_sinks $iterm
    }
}
puts [format "cts: core_clk sinks west %d, east %d, SRAM pins west %d, east %d" \
    [llength $west_sinks] [llength $east_sinks] [llength $west_srams] [llength $east_srams]]

# SRAM pins off the tree
# The tree builder balances every pin on the clock, SRAMs too. Their pins are taken off
# before the tree is built and hung on their own early branch after it.
foreach iterm [concat $west_srams $east_srams] {
    $iterm disconnect
}

# core_clk trunk
# The trunk runs from the west pin to a split at the middle of the core and from there
# out to a tap at the centre of each half, so that both taps see the same wire and the
# same buffers. The tree builder keeps these buffers and builds around them.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set core_x_min [expr {double([$core xMin]) / $dbu}]
lassign [centroid $west_sinks] west_x west_y
lassign [centroid $east_sinks] east_x east_y
set split_y [expr {($west_y + $east_y) / 2}]

set west_tap [place_buffer $trunk_cell clk_west [list $west_x $west_y] [sta_pins $west_sinks]]
set east_tap [place_buffer $trunk_cell clk_east [list $east_x $east_y] [sta_pins $east_sinks]]
set split [place_buffer $trunk_cell clk_split [list $middle_x $split_y] \
    [list [input_pin $west_tap] [input_pin $east_tap]]]
set feed [place_buffer $trunk_cell clk_feed [list [expr {($core_x_min + $middle_x) / 2}] \
    [expr {($port_y + $split_y) / 2}]] [list [input_pin $split]]]
set root [place_buffer $trunk_cell clk_root [list [expr {$core_x_min + 5.0}] $port_y] \
    [list [input_pin $feed]]]
puts [format "cts: trunk from the pin at y %.1f to the split at %.1f %.1f, taps at %.1f %.1f and %.1f %.1f" \
    $port_y $middle_x $split_y $west_x $west_y $east_x $east_y]
set trunk_buffers {clk_root clk_feed clk_split clk_west clk_east}
set_dont_touch [get_cells $trunk_buffers]

# register trees
# hclk has its pin beside the AHB block and reaches nothing else, so its tree stays local.
# No clock net gets a wide-spacing rule. With one, a trunk wire on Metal4 needs both
# neighbouring tracks free as well, and under dense Metal4 signal runs the router reached
# four trunk buffers through Metal2 and Metal3 jogs up to 2.2 um from their pins.
clock_tree_synthesis -buf_list $tree_cells -sink_clustering_size $leaf_fanout \
    -max_skew $max_skew -max_sink_slew $max_sink_slew -apply_ndr none
report_cts
regroup_channel_cells
regroup_clock_buffers

estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# rise arrival at a clock pin, midway between early and late
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "cts: no core_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# core_clk latencies at the registers, SRAMs left out
proc register_latencies {} {
    set latencies {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
        if {[get_property [get_property $pin instance] ref_name] ne $::sram_master} {
            lappend latencies [clock_arrival $pin]
        }
    }
    return $latencies
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

detailed_placement
estimate_parasitics -placement

# SRAM branches
# Each half's SRAM pins hang on one buffer that leaves the trunk at the split. Buffers are
# added ahead of it while the SRAMs lead the register mean by more than the target.
# The channels between the SRAMs have no rows, so the buffer stands below the band.
set split_net [[$split findITerm X] getNet]
set branch_y [expr {double([sram_band_bottom]) / $dbu - 5.0}]
foreach side {west east} {
    set srams [set ${side}_srams]
    foreach iterm $srams {
        $iterm connect $split_net
    }
    set ${side}_x [lindex [centroid $srams] 0]
    set ${side}_branch [place_buffer $trunk_cell clk_sram_$side [list [set ${side}_x] $branch_y] \
        [sta_pins $srams]]
}

proc sram_lead {srams} {
    estimate_parasitics -placement
    return [expr {[average [register_latencies]] - [mean_arrival [sta_pins $srams]]}]
}

foreach side {west east} {
    set srams [set ${side}_srams]
    set x [set ${side}_x]
    set lead [sram_lead $srams]
    set delays 0
    while {$lead > $lead_target + $sram_lead_tolerance && $delays < 8} {
        place_buffer $sram_delay_cell clk_sram_${side}_delay$delays \
            [list $x [expr {$branch_y - 10.0 * ($delays + 1)}]] [list [input_pin [set ${side}_branch]]]
        incr delays
        set lead [sram_lead $srams]
    }
    puts [format "cts: %s SRAM branch with %d delay buffers" $side $delays]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree figures
set registers [register_latencies]
set register_mean [average $registers]
set earliest [tcl::mathfunc::min {*}$registers]
set latest [tcl::mathfunc::max {*}$registers]
puts [format "cts: core_clk insertion delay at the registers %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $earliest $latest $register_mean [expr {$latest - $earliest}]]
foreach side {west east} {
    set arrival [mean_arrival [sta_pins [set ${side}_srams]]]
    puts [format "cts: %s SRAM clock pins at %.3f ns, %.3f ns ahead of the register mean" \
        $side $arrival [expr {$register_mean - $arrival}]]
}
report_clock_latency -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_fanout -max_capacitance -violators
report_clock_slack cts

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
