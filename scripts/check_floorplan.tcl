# Holds the placed design and the layout settings to the floorplan and scan targets of
# the Lutetium-VTU design plan (Floorplan, and Clocks, resets and modes).
# The utilization tolerance covers the tie cells, buffers and larger cells that placement
# adds before the clock tree.
set utilization_target 0.56
set utilization_tolerance 0.02
set signal_top_layer Metal5
set clock_layers_expected Metal4-Metal5
set chains_expected 16
set hclk_chain_expected 15

source $::env(CHECK_SETTINGS)
source flow/netlist_query.tcl
source rules/padding.tcl
source rules/clock_layers.tcl
source rules/reserved_tracks.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
proc result {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failures
    }
}
# CHECK_ONLY names the checks to run on a later stage's database
set only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : ""}]
set ran {}
proc check {name body} {
    if {$::only ne "" && $name ni $::only} {
        return
    }
    lappend ::ran $name
    if {[catch {uplevel #0 $body} message]} {
        result $name 0 "could not be evaluated: $message"
    }
}

check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set value [expr {$area / ([$core dx] * double([$core dy]))}]
    result utilization [expr {abs($value - $utilization_target) <= $utilization_tolerance}] \
        [format "cells and SRAMs %.4f of the core, target %.2f within %.2f" \
            $value $utilization_target $utilization_tolerance]
}

check padded_density {
    set band_bottom [$core yMax]
    foreach inst [srams] {
        set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set padded [padded_masters]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [[$inst getBBox] yMin] >= $band_bottom} {
            continue
        }
        set width [$master getWidth]
        if {[$master getName] in $padded} {
            incr width [expr {2 * $padding_sites * $site}]
        }
        set area [expr {$area + double($width) * [$master getHeight]}]
    }
    set value [expr {$area / ([$core dx] * double($band_bottom - [$core yMin]))}]
    puts [format "INFO padded_density: padded cell area over the main band %.4f" $value]
}

# The site beside each padded cell, left and right, must be free on its row. A row end
# counts as free.
check padding {
    set padded [padded_masters]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $padded}] $inst]
    }
    set checked 0
    set faults {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set previous {}
        foreach cell $cells {
            incr checked [lindex $cell 2]
            if {[llength $previous]} {
                set gap [expr {[lindex $cell 0] - [lindex $previous 1]}]
                if {([lindex $cell 2] || [lindex $previous 2]) && $gap < $site} {
                    lappend faults "[[lindex $previous 3] getName] | [[lindex $cell 3] getName]"
                }
            }
            set previous $cell
        }
    }
    set detail "$checked padded instances of [llength $padded] masters, [llength $faults] without a free site"
    if {[llength $faults]} {
        append detail ", such as [lindex $faults 0]"
    }
    result padding [expr {$checked > 0 && ![llength $faults]}] $detail
}

check pin_sides {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set south {}
    set faults {}
    foreach prefix {ig_ eg_} {
        set order {}
        foreach field [concat $key_fields $action_fields] {
            set bits {}
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {$name eq "$prefix$field"} {
                    lappend bits [list 0 $bterm]
                } elseif {[regexp "^[regsub -all {[][]} $prefix$field {\\\\&}]\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
                    lappend bits [list $bit $bterm]
                }
            }
            foreach entry [lsort -integer -index 0 $bits] {
                lappend order [lindex $entry 1]
            }
        }
        set last ""
        foreach bterm $order {
            lappend south [$bterm getName]
            set box [$bterm getBBox]
            if {[$box yMin] != [$die yMin]} {
                lappend faults "[$bterm getName] not on the south edge"
            } elseif {($prefix eq "ig_") != ([$box xMax] < $middle)} {
                lappend faults "[$bterm getName] in the wrong half"
            } elseif {$last ne "" && [$box xMin] <= $last} {
                lappend faults "[$bterm getName] out of order"
            }
            set last [$box xMin]
        }
    }
    set west 0
    set signal_ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signal_ports $bterm
        }
    }
    foreach bterm $signal_ports {
        if {[$bterm getName] in $south} {
            continue
        }
        incr west
        if {[[$bterm getBBox] xMin] != [$die xMin]} {
            lappend faults "[$bterm getName] not on the west edge"
        }
    }
    foreach bterm $signal_ports {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni {Metal2 Metal3}} {
                    lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength $south] != 492 || $west != 128} {
        lappend faults "[llength $south] south and $west west pins, 492 and 128 expected"
    }
    set detail "[llength $south] south pins, $west west pins, [llength $faults] faults"
    if {[llength $faults]} {
        append detail ": [join [lrange $faults 0 2] {; }]"
    }
    result pin_sides [expr {![llength $faults]}] $detail
}

proc pin_edge {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] == [$box xMax]} {
            dict incr sides east
        } elseif {[$pin xMin] == [$box xMin]} {
            dict incr sides west
        } else {
            dict incr sides other
        }
    }
    return [expr {[dict size $sides] == 1 ? [lindex [dict keys $sides] 0] : "mixed"}]
}

check macro_orientation {
    foreach inst [srams] {
        set role_of([sram_role [$inst getName]]) $inst
    }
    set faults {}
    set pairs_checked 0
    foreach pipe $pipes {
        foreach pair $pairs {
            lassign $pair first second
            set a $role_of([list $pipe $first])
            set b $role_of([list $pipe $second])
            if {[[$a getBBox] xMin] > [[$b getBBox] xMin]} {
                lassign [list $b $a] a b
            }
            if {[pin_edge $a] ne "east" || [pin_edge $b] ne "west"} {
                lappend faults "$pipe $first+$second pins [pin_edge $a] and [pin_edge $b]"
            }
            set bit_a [expr {[[[$a findITerm {A_ADDR[0]}] getBBox] yMin] < [[[$a findITerm {A_ADDR[8]}] getBBox] yMin]}]
            set bit_b [expr {[[[$b findITerm {A_ADDR[0]}] getBBox] yMin] < [[[$b findITerm {A_ADDR[8]}] getBBox] yMin]}]
            if {$bit_a != $bit_b} {
                lappend faults "$pipe $first+$second pin order differs across the channel"
            }
            incr pairs_checked
        }
    }
    set detail "$pairs_checked pairs, [llength $faults] faults"
    if {[llength $faults]} {
        append detail ": [join $faults {; }]"
    }
    result macro_orientation [expr {$pairs_checked == 6 && ![llength $faults]}] $detail
}

check macro_band {
    set srams [srams]
    set faults {}
    set band_height [expr {int(ceil(double([[$db findMaster $sram_master] getWidth]) \
        / [[[lindex [$block getRows] 0] getSite] getHeight])) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $srams {
        set box [$inst getBBox]
        lassign [sram_role [$inst getName]] pipe table
        if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMax] - $band_height
            || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
            lappend faults "[$inst getName] outside the north band"
        }
        if {($pipe eq "u_ig") != ([$box xMax] <= $middle)} {
            lappend faults "[$inst getName] in the wrong half"
        }
        if {[$box xMin] % round(0.005 * $dbu) || [$box yMin] % round(0.005 * $dbu)} {
            lappend faults "[$inst getName] off the manufacturing grid"
        }
        foreach other $srams {
            set next [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    foreach pipe $pipes {
        set order {}
        foreach inst $srams {
            lassign [sram_role [$inst getName]] owner table
            if {$owner eq $pipe} {
                set x [[$inst getBBox] xMin]
                lappend order [list [expr {$pipe eq "u_ig" ? $x : -$x}] $table]
            }
        }
        set tables {}
        foreach entry [lsort -integer -index 0 $order] {
            lappend tables [lindex $entry 1]
        }
        if {$tables ne [join $pairs " "]} {
            lappend faults "$pipe from its outer edge: $tables"
        }
    }
    set detail "[llength $srams] SRAMs, [llength $faults] faults"
    if {[llength $faults]} {
        append detail ": [join [lrange $faults 0 2] {; }]"
    }
    result macro_band [expr {[llength $srams] == 12 && ![llength $faults]}] $detail
}

# the scan pin or port that a net reaches through buffers and inverters
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found $bterm
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $iterm
                    continue
                }
                set cell [get_lib_cells [[$inst getMaster] getName]]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

check scan_chains {
    set faults {}
    set lengths [dict create]
    set on_chain [dict create]
    for {set chain 0} {$chain < $chains_expected} {incr chain} {
        set clock [expr {$chain == $hclk_chain_expected ? "hclk" : "core_clk"}]
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set last ""
        while {1} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                lappend faults "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            set next [lindex $next 0]
            if {[string match *dbBTerm* $next]} {
                if {[$next getName] ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends on [$next getName]"
                }
                break
            }
            set last [$next getInst]
            if {[dict exists $on_chain $last]} {
                lappend faults "chain $chain meets [$last getName] again"
                break
            }
            dict set on_chain $last $chain
            if {[clock_source [$last findITerm CLK]] ne $clock} {
                lappend faults "chain $chain holds [$last getName] of another clock"
            }
            incr length
            set net [[$last findITerm Q] getNet]
        }
        if {$last ne "" && [first_stage $last $clock]} {
            lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
        dict set lengths $chain $length
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]]} {
            incr flops
            if {![dict exists $on_chain $inst]} {
                lappend faults "[$inst getName] on no chain"
            }
        }
    }
    set core_lengths {}
    dict for {chain length} $lengths {
        if {$chain != $hclk_chain_expected} {
            lappend core_lengths $length
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} {
        lappend faults "core chains differ by $spread flops"
    }
    set detail "[dict size $lengths] chains of [join [dict values $lengths] /] flops, $flops scan flops, [llength $faults] faults"
    if {[llength $faults]} {
        append detail ": [join [lrange $faults 0 2] {; }]"
    }
    result scan_chains [expr {![llength $faults]}] $detail
}

check scan_enable {
    set reached 0
    set inverted 0
    set widest 0
    set level [list [list [[$block findBTerm scan_en] getNet] 0]]
    while {[llength $level]} {
        set next {}
        foreach entry $level {
            lassign $entry net parity
            set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [get_lib_cells [[$inst getMaster] getName]]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [list [$pin getNet] [expr {$parity ^ [get_property $cell is_inverter]}]]
                        }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                    incr reached
                    incr inverted $parity
                }
            }
        }
        set level $next
    }
    set enables 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] ne "NULL"} {
            incr enables
        }
    }
    result scan_enable [expr {$reached == $enables && !$inverted && $widest <= 8}] \
        "scan_en reaches $reached of $enables scan enable pins, $inverted inverted, largest fanout in its tree $widest"
}

check routing_layers {
    set faults {}
    lassign [split $signal_layers -] low high
    if {$high ne $signal_top_layer} {
        lappend faults "signal layers $signal_layers"
    }
    set tech [ord::get_db_tech]
    set level [[$tech findLayer $signal_top_layer] getRoutingLevel]
    if {[$block getMaxRoutingLayer] != $level} {
        lappend faults "database top routing level [$block getMaxRoutingLayer]"
    }
    if {$clock_route_layers ne $clock_layers_expected} {
        lappend faults "clock layers $clock_route_layers"
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $level
            && [$layer getName] ne "TopMetal1" && [$block findTrackGrid $layer] ne "NULL"} {
            lappend faults "tracks on [$layer getName]"
        }
    }
    result routing_layers [expr {![llength $faults]}] \
        "signals $signal_layers, clock trunks $clock_route_layers[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
}

check reserved_tracks {
    set layer [[ord::get_db_tech] findLayer $reserved_m5_layer]
    set covered [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            dict set covered [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
    set missing 0
    set centres [reserved_m5_tracks]
    foreach y $centres {
        if {![dict exists $covered [expr {round($y * $dbu)}]]} {
            incr missing
        }
    }
    result reserved_tracks [expr {[llength $centres] > 0 && !$missing}] \
        "[llength $centres] reserved $reserved_m5_layer tracks from y $reserved_m5_offset um every $reserved_m5_period um, $missing without a blockage"
}

foreach name $only {
    if {$name ni $ran} {
        result $name 0 "no such check"
    }
}
puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
