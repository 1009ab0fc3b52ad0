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

# The functional constraints hold scan_en at 0, which would leave its net unbuffered, so
# the case is lifted while the scan nets are repaired.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
apply_clock_layers
apply_padding
estimate_parasitics -placement
repair_design

# the scan_en tree from the port to the scan enable pins, through buffers and inverters
set level [list [list [[$block findBTerm scan_en] getNet] 0]]
set depth 0
set cells 0
set widest 0
set enables 0
set inverted 0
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
            set cell [get_lib_cells [[$inst getMaster] getName]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr cells
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [list [$pin getNet] [expr {$parity ^ [get_property $cell is_inverter]}]]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr enables
                incr inverted $parity
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} {
        incr depth
    }
    set level $next
}
puts "scan stitch: scan_en tree of $cells buffers and inverters in $depth levels, largest fanout $widest"
puts "scan stitch: scan_en reaches $enables scan enable pins, $inverted of them inverted"
if {$inverted} {
    error "scan stitch: $inverted scan enable pins see scan_en inverted"
}

report_utilization stitch
write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
