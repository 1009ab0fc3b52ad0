source flow/settings.tcl
source flow/netlist_query.tcl
source flow/layout_report.tcl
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The chains were stitched by location before the clock tree existed, so consecutive flops
# mostly hang on different leaf nets and hold repair put about 2,100 cells on the links
# (run r18). Each chain keeps its flops, its clock and its ends, and is ordered again so
# that the flops of one leaf net follow one another.

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_plain_buffer {inst} {
    set cell [get_lib_cells [[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc buffer_ports {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# the flop or port behind a scan input, through buffers
proc scan_source {net} {
    set buffers {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] != 1} {
                error "scan order: [$net getName] has no driver"
            }
            return [list port [lindex [$net getBTerms] 0] $buffers]
        }
        set inst [$driver getInst]
        if {[is_scan_flop [$inst getMaster]]} {
            return [list flop $inst $buffers]
        }
        if {![is_plain_buffer $inst]} {
            error "scan order: [$inst getName] ([[$inst getMaster] getName]) on a scan link"
        }
        lappend buffers $inst
        set net [[lindex [buffer_ports $inst] 0] getNet]
    }
}

# chains as stitched, from scan_in through every flop to scan_out
set successor [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
        continue
    }
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind source
    if {$kind eq "port"} {
        if {![regexp {^scan_in\[(\d+)\]$} [$source getName] -> chain]} {
            error "scan order: [$inst getName] shifts from [$source getName]"
        }
        dict set heads $chain $inst
    } else {
        dict set successor [$source getName] $inst
    }
}
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set inst [dict get $heads $chain]
    while {1} {
        lappend members $inst
        if {![dict exists $successor [$inst getName]]} {
            break
        }
        set inst [dict get $successor [$inst getName]]
    }
    dict set chains $chain $members
}

# links before
proc leaf_links {members} {
    set shared 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        set before [[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet]
        if {[[[lindex $members $index] findITerm CLK] getNet] eq $before} {
            incr shared
        }
    }
    return $shared
}

# Leaf groups are walked as the stitch walked the flops: east along the lower half of the
# chain's strip and back west along the upper half, in columns. Within a group each flop is
# followed by the nearest one left.
set column_width [expr {round(40.0 * $dbu)}]
proc serpentine {groups direction} {
    set cells {}
    foreach {leaf x y} $groups {
        lappend cells [list [expr {$x / $::column_width}] $y $leaf]
    }
    set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
    set ordered {}
    set columns 0
    set column ""
    set run {}
    foreach cell [concat [lsort -integer -index 0 $order $cells] end] {
        if {($cell eq "end" || [lindex $cell 0] ne $column) && [llength $run]} {
            set upward [expr {$columns % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -integer -index 1 $upward $run] {
                lappend ordered [lindex $entry 2]
            }
            incr columns
            set run {}
        }
        if {$cell eq "end"} {
            break
        }
        set column [lindex $cell 0]
        lappend run $cell
    }
    return $ordered
}

proc nearest_walk {insts from} {
    set left {}
    foreach inst $insts {
        lappend left [list $inst {*}[centre $inst]]
    }
    set walk {}
    lassign $from x y
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend walk $inst
        set left [lreplace $left $best $best]
    }
    return $walk
}

proc leaf_order {members start} {
    set groups [dict create]
    foreach inst $members {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set places {}
    dict for {leaf insts} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend places [list $leaf [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    set places [lsort -integer -index 2 $places]
    set middle [expr {[llength $places] / 2}]
    set lower [concat {*}[lrange $places 0 [expr {$middle - 1}]]]
    set upper [concat {*}[lrange $places $middle end]]
    set ordered {}
    set here $start
    foreach leaf [concat [serpentine $lower east] [serpentine $upper west]] {
        set walk [nearest_walk [dict get $groups $leaf] $here]
        lappend ordered {*}$walk
        set here [centre [lindex $walk end]]
    }
    return $ordered
}

# no chain ends on a synchronizer's first stage: the nearest flop of the same leaf that is
# not one takes the last place
proc keep_end {members clock} {
    set last [expr {[llength $members] - 1}]
    if {![first_stage [lindex $members $last] $clock]} {
        return $members
    }
    set leaf [[[lindex $members $last] findITerm CLK] getNet]
    set choice -1
    for {set index $last} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {![first_stage $inst $clock]} {
            if {[[$inst findITerm CLK] getNet] eq $leaf} {
                set choice $index
                break
            }
            if {$choice < 0} {
                set choice $index
            }
        }
    }
    if {$choice < 0} {
        error "scan order: a chain holds only synchronizer first stages"
    }
    set inst [lindex $members $choice]
    return [concat [lreplace $members $choice $choice] [list $inst]]
}

# cut the old links, and remove the buffers that drove scan inputs alone
set removed 0
set shared_before 0
set shared_after 0
dict for {chain members} $chains {
    incr shared_before [leaf_links $members]
    foreach inst $members {
        set iterm [$inst findITerm SCD]
        set net [$iterm getNet]
        $iterm disconnect
        while {![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
                break
            }
            if {![[lindex [$net getITerms] 0] isOutputSignal]} {
                break
            }
            set buffer [[lindex [$net getITerms] 0] getInst]
            if {[is_scan_flop [$buffer getMaster]] || ![is_plain_buffer $buffer]} {
                break
            }
            set input_net [[lindex [buffer_ports $buffer] 0] getNet]
            if {[llength [$input_net getBTerms]]} {
                break
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
            set net $input_net
        }
    }
}
puts "scan order: removed $removed buffers from the old links"

# stitch in the new order
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "scan order: port $name has no net"
    }
    return $net
}
set list_file [open [file join $::env(LAYOUT_DIR) scan_chains.txt] w]
puts $list_file [format "%-5s %-8s %6s  %s" chain clock length "first flop, last flop"]
set wire_total 0
dict for {chain members} $chains {
    set clock [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
    set in_net [port_net scan_in\[$chain\]]
    set in_box [[lindex [$in_net getBTerms] 0] getBBox]
    set start [list [$in_box xCenter] [$in_box yCenter]]

    # the port's own buffer stays and drives the first flop
    set port_loads [$in_net getITerms]
    if {[llength $port_loads] == 1 && [is_plain_buffer [[lindex $port_loads 0] getInst]]} {
        set output [lindex [buffer_ports [[lindex $port_loads 0] getInst]] 1]
        set in_net [$output getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block [[$output getInst] getName]_out]
            $output connect $in_net
        }
    }
    set ordered [keep_end [leaf_order $members $start] $clock]
    if {[llength $ordered] != [llength $members]} {
        error "scan order: chain $chain lost flops"
    }

    set previous $in_net
    set wire 0
    set here $start
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_Q_scan]
            [$inst findITerm Q] connect $previous
        }
        lassign [centre $inst] x y
        incr wire [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        set here [list $x $y]
    }

    # scan_out, or its port buffer, moves to the new last flop; a buffer left driving nothing
    # goes
    set out [$block findBTerm scan_out\[$chain\]]
    set old [$out getNet]
    set port_buffer ""
    if {$old ne "NULL" && [set driver [net_driver $old]] ne "" && [is_plain_buffer [$driver getInst]]
        && [llength [$old getITerms]] == 1} {
        set port_buffer [lindex [buffer_ports [$driver getInst]] 0]
        set old [$port_buffer getNet]
        $port_buffer disconnect
    } else {
        $out disconnect
    }
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set buffer [[lindex [$old getITerms] 0] getInst]
        if {[is_scan_flop [$buffer getMaster]] || ![is_plain_buffer $buffer]} {
            break
        }
        set input_net [[lindex [buffer_ports $buffer] 0] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        incr removed
        set old $input_net
    }
    if {$port_buffer ne ""} {
        $port_buffer connect $previous
    } else {
        $out connect $previous
    }

    incr shared_after [leaf_links $ordered]
    dict set chains $chain $ordered
    set wire_total [expr {$wire_total + $wire}]
    puts $list_file [format "%-5d %-8s %6d  %s %s" $chain $clock [llength $ordered] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    puts [format "scan order: chain %2d %-8s %6d flops, %5d links within a leaf net, %.0f um of wire" \
        $chain $clock [llength $ordered] [leaf_links $ordered] [expr {double($wire) / $dbu}]]
}
close $list_file
puts "scan order: links within a leaf net $shared_before before, $shared_after after"
puts [format "scan order: %.1f mm of chain wire" [expr {double($wire_total) / $dbu / 1000}]]

# timing of the new links
set_routing_layers -signal $signal_layers
apply_clock_layers
apply_padding
estimate_parasitics -placement
report_clock_slack scan_order
report_utilization scan_order

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
