source flow/settings.tcl
source flow/netlist_query.tcl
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni $scan_clocks} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order by location: the flops of a chain lie in one horizontal strip and run east along
# its lower half and back west along its upper half, so that both ends are near the west
# edge with the scan ports. Each half strip is walked in columns, up one and down the next.
set column_width [expr {round(40.0 * $dbu)}]
proc serpentine {insts direction} {
    set cells {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend cells [list [expr {$x / $::column_width}] $y $x $inst]
    }
    set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
    set ordered {}
    set columns 0
    set column ""
    set run {}
    foreach cell [concat [lsort -integer -index 0 $order $cells] end] {
        if {($cell eq "end" || [lindex $cell 0] ne $column) && [llength $run]} {
            set upward [expr {$columns % 2 ? "-decreasing" : "-increasing"}]
            lappend ordered {*}[lsort -integer -index 1 $upward $run]
            incr columns
            set run {}
        }
        if {$cell eq "end"} {
            break
        }
        set column [lindex $cell 0]
        lappend run $cell
    }
    set result {}
    foreach cell $ordered {
        lappend result [lindex $cell 3]
    }
    return $result
}
proc chain_order {insts} {
    set by_height {}
    foreach inst $insts {
        lappend by_height [list [lindex [centre $inst] 1] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $by_height] {
        lappend sorted [lindex $entry 1]
    }
    set middle [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$middle - 1}]] east] \
        [serpentine [lrange $sorted $middle end] west]]
}

# split into chains: hclk on its own chain, core_clk into balanced horizontal strips
set chains [dict create]
dict set chains $hclk_chain [chain_order [dict get $flops hclk]]
set core_flops {}
foreach inst [dict get $flops core_clk] {
    lappend core_flops [list [lindex [centre $inst] 1] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
    set members {}
    foreach entry [lrange $core_flops $start [expr {$start + $length - 1}]] {
        lappend members [lindex $entry 1]
    }
    dict set chains $chain [chain_order $members]
    incr start $length
}

# no chain ends on a synchronizer's first stage
dict for {chain members} $chains {
    set clock [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index] $clock]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set swap [lindex $members $index]
        lset members $index [lindex $members $last]
        lset members $last $swap
        dict set chains $chain $members
    }
}

# stitch
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block [$inst getName]_[[$iterm getMTerm] getName]_scan]
        $iterm connect $net
    }
    return $net
}

set list_file [open [file join $::env(LAYOUT_DIR) scan_chains.txt] w]
puts $list_file [format "%-5s %-8s %6s  %s" chain clock length "first flop, last flop"]
set wire_total 0.0
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
    set previous [port_net scan_in\[$chain\]]
    set wire 0.0
    set last_centre ""
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net [$inst findITerm Q]]
        set here [centre $inst]
        if {$last_centre ne ""} {
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $last_centre 0])
                + abs([lindex $here 1] - [lindex $last_centre 1])}]
        }
        set last_centre $here
    }

    # the RTL ties scan_out low: drop the tie and drive the port from the last flop
    set out [$block findBTerm scan_out\[$chain\]]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        $out disconnect
        set driver [net_driver $tied]
        if {$driver ne "" && [is_tie_master [[$driver getInst] getMaster]]
            && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $tied
        }
    }
    $out connect $previous

    set clock [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
    puts $list_file [format "%-5d %-8s %6d  %s %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts [format "scan stitch: chain %2d %-8s %6d flops, %.0f um between flops" \
        $chain $clock [llength $members] [expr {$wire / $dbu}]]
    set wire_total [expr {$wire_total + $wire}]
}
close $list_file
puts [format "scan stitch: %.1f mm of chain wire between flops" [expr {$wire_total / $dbu / 1000}]]

# inversion of a buffer or inverter, empty for any other cell
proc inversion {inst} {
    set cell [get_lib_cells [[$inst getMaster] getName]]
    if {[get_property $cell is_inverter]} {
        return 1
    }
    if {[get_property $cell is_buffer]} {
        return 0
    }
    return ""
}

# Placement's repair leaves scan_en on a deep, chain-like tree of buffers and inverters. It
# is taken out, and its loads are driven from a balanced tree instead.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins {}
set old_cells {}
set old_nets {}
set level [list [list $scan_enable 0]]
while {[llength $level]} {
    set next {}
    foreach entry $level {
        lassign $entry net parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inversion [inversion $inst]
            if {$inversion eq ""} {
                if {$parity} {
                    error "scan stitch: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
                }
                lappend enable_pins $iterm
                continue
            }
            lappend old_cells $inst
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    if {[llength [[$pin getNet] getBTerms]]} {
                        error "scan stitch: [[$pin getNet] getName] on the scan_en tree reaches a port"
                    }
                    lappend old_nets [$pin getNet]
                    lappend next [list [$pin getNet] [expr {$parity ^ $inversion}]]
                }
            }
        }
    }
    set level $next
}
set kinds [dict create]
foreach iterm $enable_pins {
    $iterm disconnect
    dict incr kinds [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "scan stitch: removed [llength $old_cells] buffers and inverters from scan_en"
dict for {kind count} $kinds {
    puts [format "scan stitch: scan_en load %6d %s" $count $kind]
}

# buffer sizes, weakest first
set db [ord::get_db]
set buffers {}
foreach cell [get_lib_cells sg13g2_buf_*] {
    if {![get_property $cell is_buffer]} {
        continue
    }
    set master [$db findMaster [get_name $cell]]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set lib_pin [get_lib_pins [get_name $cell]/[$mterm getName]]
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
            set resistance [get_property $lib_pin drive_resistance]
        } else {
            set input [$mterm getName]
            set input_load [get_property $lib_pin capacitance]
        }
    }
    lappend buffers [list $resistance $master $input $output $input_load]
}
set buffers [lsort -real -decreasing -index 0 $buffers]

# split nodes {x y load iterm} by location into count groups of nearly equal size
proc split_groups {nodes count} {
    if {$count == 1} {
        return [list $nodes]
    }
    lassign [lindex $nodes 0] x_low y_low
    set x_high $x_low
    set y_high $y_low
    foreach node $nodes {
        lassign $node x y
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
    set sorted [lsort -integer -index $axis $nodes]
    set lower [expr {$count / 2}]
    set cut [expr {([llength $sorted] * $lower + $count - 1) / $count}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $lower}]]]
}

# A group holds at most 8 loads, the Liberty's default max_fanout. Its buffer is the weakest
# whose drive resistance times the estimated load stays within 0.3 ns, which is close to the
# output slew it gives. These buffers reach 1.9 ns at their max_capacitance, so that limit
# never decides. The wire is estimated as a star from the buffer to each load.
set enable_fanout 8
set enable_slew 0.3
set wire_load [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6 / $dbu}]
set nodes {}
foreach iterm $enable_pins {
    set master [[$iterm getInst] getMaster]
    set load [get_property [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] capacitance]
    lappend nodes [list {*}[centre [$iterm getInst]] $load $iterm]
}
set tree_cells {}
set tree_nets [list $scan_enable]
set sizes [dict create]
set level 0
while {[llength $nodes] > 1} {
    incr level
    set count [expr {([llength $nodes] + $enable_fanout - 1) / $enable_fanout}]
    set next {}
    set index 0
    foreach group [split_groups $nodes $count] {
        set x 0
        set y 0
        set pin_load 0.0
        foreach node $group {
            lassign $node node_x node_y load
            incr x $node_x
            incr y $node_y
            set pin_load [expr {$pin_load + $load}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set wire 0
        foreach node $group {
            lassign $node node_x node_y
            incr wire [expr {abs($node_x - $x) + abs($node_y - $y)}]
        }
        set load [expr {$pin_load + $wire * $wire_load}]

        set choice [lindex $buffers end]
        foreach buffer $buffers {
            if {[lindex $buffer 0] * $load <= $enable_slew} {
                set choice $buffer
                break
            }
        }
        lassign $choice resistance master input output input_load
        set name scan_en_buffer_${level}_$index
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "scan stitch: $name or its net exists already"
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm $output] connect $net
        set regions {}
        foreach node $group {
            [lindex $node 3] connect $net
            set region [[[lindex $node 3] getInst] getGroup]
            if {$region ni $regions} {
                lappend regions $region
            }
        }

        # The legalizer moves a cell out of a region unless it belongs to the region's group,
        # so a buffer whose loads all sit in one channel between SRAMs joins their group.
        if {[llength $regions] == 1 && $regions ne "NULL"} {
            $regions addInst $inst
        }
        lappend tree_cells $inst
        lappend tree_nets $net
        dict incr sizes [$master getName]
        lappend next [list $x $y $input_load [$inst findITerm $input]]
        incr index
    }
    set nodes $next
}
[lindex $nodes 0 3] connect $scan_enable
global_connect
dict for {size count} $sizes {
    puts [format "scan stitch: scan_en tree %5d %s" $count $size]
}

# The tree is marked do-not-touch, also in the stored layout, so that repairs in this stage
# and later ones leave it as built.
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}

# The functional constraints hold scan_en at 0, which would leave the tree untimed, so the
# case is lifted for the rest of the stage.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
apply_clock_layers
apply_padding
estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement

# tree nets over a slew or load limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [string trim [sta::redirect_string_end]]
set failing {}
if {$violations ne ""} {
    foreach net $tree_nets {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -net [$net getName]
        if {[string trim [sta::redirect_string_end]] ne ""} {
            lappend failing $net
        }
    }
}
puts "scan stitch: [llength $failing] scan_en tree nets over a slew or load limit"

# Only the failing nets and their drivers are freed, so that the repair cannot rebuild the
# rest of the tree as a chain.
if {[llength $failing]} {
    foreach net $failing {
        $net setDoNotTouch 0
        set driver [net_driver $net]
        if {$driver ne ""} {
            [$driver getInst] setDoNotTouch 0
        }
    }
    repair_design
    estimate_parasitics -placement
}

# the scan_en tree from the port to the scan enable pins, through buffers and inverters
set port_arrival [get_property [get_ports scan_en] arrival_max]
set level [list [list $scan_enable 0]]
set depth 0
set cells 0
set widest 0
set enables 0
set inverted 0
set worst_slew 0.0
set worst_pin ""
set latest 0.0
while {[llength $level]} {
    set next {}
    foreach entry $level {
        lassign $entry net parity
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set inversion [inversion $inst]
            if {$inversion ne ""} {
                incr cells
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [list [$pin getNet] [expr {$parity ^ $inversion}]]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr enables
                incr inverted $parity
            }
        }
        set widest [expr {max($widest, $loads)}]
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            if {[get_property $pin direction] eq "input"} {
                set latest [expr {max($latest, [get_property $pin arrival_max])}]
            }
        }
    }
    if {[llength $next]} {
        incr depth
    }
    set level $next
}
puts "scan stitch: scan_en tree of $cells buffers and inverters in $depth levels, largest fanout $widest"
puts "scan stitch: scan_en reaches $enables scan enable pins, $inverted of them inverted"
puts [format "scan stitch: scan_en tree worst slew %.3f ns at %s, latest load %.3f ns after the port" \
    $worst_slew $worst_pin [expr {$latest - $port_arrival}]]
if {$inverted} {
    error "scan stitch: $inverted scan enable pins see scan_en inverted"
}

report_utilization stitch
write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
