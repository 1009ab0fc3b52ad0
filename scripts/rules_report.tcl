source flow/settings.tcl
source flow/netlist_query.tcl
source rules/padding.tcl
source rules/clock_layers.tcl
source rules/reserved_tracks.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(RULES_DB)
set ::clock_tree_built 1
read_sdc $::env(RULES_SDC)
if {[info exists ::env(RULES_EDIT)] && $::env(RULES_EDIT) ne ""} {
    source $::env(RULES_EDIT)
}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set sections {clock_layers reserved_tracks padding hold_budget groute_overflow}
set reported {}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
proc result {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    lappend ::reported $name
    if {!$passed} {
        incr ::failures
    }
}
proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        result $name 0 "could not be evaluated: $message"
    }
}
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 1
        }
    }
    return 0
}
proc box_distance {x y boxes} {
    set nearest ""
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
        set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
        set distance [expr {max($dx, $dy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# clock network
# A clock net is a trunk net when every load is a buffer, an inverter or the clock pin of
# a clock gate, so the rule covers the port nets, the trunk, the SRAM delay chains and
# every net of the tree above its last buffer level. Nets that reach a register, latch
# or SRAM clock pin are leaf nets and may use every signal layer.
proc tree_load {iterm} {
    set cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return 1
    }
    if {[get_property $cell is_clock_gate]} {
        return [get_property [sta::db_to_sta_pin $iterm] is_clock]
    }
    return 0
}

proc clock_net_kinds {} {
    set block [ord::get_db_block]
    set front {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set bterm [$block findBTerm $name]
            set owner [expr {$bterm ne "NULL" ? $bterm : [$block findITerm $name]}]
            if {$owner eq "NULL" || [$owner getNet] eq "NULL"} {
                error "no net at the source $name of clock [get_name $clock]"
            }
            lappend front [$owner getNet]
        }
    }
    set kinds [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $kinds $net]} {
                continue
            }
            set tree 0
            set sinks 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[tree_load $iterm]} {
                    incr tree
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            if {$tree && !$sinks} {
                dict set kinds $net trunk
            } elseif {$tree} {
                dict set kinds $net mixed
            } elseif {$sinks} {
                dict set kinds $net leaf
            } else {
                dict set kinds $net open
            }
        }
        set front $next
    }
    return $kinds
}

# Wire length by layer of one net, and its wires off the allowed levels. Below them a
# net may only reach its own pins: a via, a wire or a patch there passes when it lies
# within access_reach of a pin of the net, which takes in the via stack down to a cell's
# Metal1 pin or a Metal3 port and the short jog from the pin's access point to the
# nearest track. Every such item is counted, with the farthest reach.
set access_reach 1.5
proc trunk_wiring {net low high} {
    set reach [expr {round($::access_reach * $::dbu)}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list {} [list "[$net getName] has no routed wire"] 0 0]
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [box_list [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [box_list $box]
            }
        }
    }
    set lengths [dict create]
    set faults {}
    set stubs 0
    set farthest 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        set below ""
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set level [$layer getRoutingLevel]
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [$layer getName] $length
                if {$length > 0 && ($level < $low || $level > $high)} {
                    set below [format "%s um of %s" [::um $length] [$layer getName]]
                    set distance [expr {max([box_distance {*}$last $pins], [box_distance {*}$point $pins])}]
                }
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [$via getBottomLayer]
            set top [$via getTopLayer]
            if {[$bottom getRoutingLevel] < $low} {
                set below [$via getName]
                set distance [box_distance {*}$last $pins]
            }
            set layer [expr {[$bottom getRoutingLevel] == $level ? $top : $bottom}]
            set level [$layer getRoutingLevel]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            if {$level < $low || $level > $high} {
                set below "[$layer getName] patch"
                set distance [box_distance {*}$last $pins]
            }
        }
        if {$below eq ""} {
            continue
        }
        if {$distance <= $reach} {
            incr stubs
            set farthest [expr {max($farthest, $distance)}]
        } else {
            lappend faults [format "%s: %s at (%s %s), %s um from its pins" [$net getName] $below \
                [::um [lindex $last 0]] [::um [lindex $last 1]] [::um $distance]]
        }
    }
    return [list $lengths $faults $stubs $farthest]
}

check clock_layers {
    lassign [split $clock_route_layers -] low_name high_name
    set low [[$tech findLayer $low_name] getRoutingLevel]
    set high [[$tech findLayer $high_name] getRoutingLevel]
    set kinds [clock_net_kinds]
    set count [dict create trunk 0 mixed 0 leaf 0 open 0]
    set totals [dict create]
    set faults {}
    set faulty_nets 0
    set stubs 0
    set farthest 0
    dict for {net kind} $kinds {
        dict incr count $kind
        if {$kind ne "trunk"} {
            continue
        }
        lassign [trunk_wiring $net $low $high] lengths net_faults net_stubs net_farthest
        incr stubs $net_stubs
        set farthest [expr {max($farthest, $net_farthest)}]
        dict for {layer length} $lengths {
            dict incr totals $layer $length
        }
        if {[llength $net_faults]} {
            incr faulty_nets
            lappend faults {*}$net_faults
        }
    }
    puts [format "INFO clock_layers: %d trunk nets, %d leaf nets, %d nets with both kinds of load (taken as leaf nets), %d without loads" \
        [dict get $count trunk] [dict get $count leaf] [dict get $count mixed] [dict get $count open]]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [dict exists $totals [$layer getName]]} {
            puts [format "INFO clock_layers: trunk wire on %-7s %12.1f um" [$layer getName] \
                [expr {double([dict get $totals [$layer getName]]) / $dbu}]]
        }
    }
    puts [format "INFO clock_layers: %d vias, jogs and patches below %s within %s um of a pin, the farthest %s um" \
        $stubs $low_name $access_reach [um $farthest]]
    foreach fault [lrange $faults 0 9] {
        puts "INFO clock_layers: $fault"
    }
    result clock_layers [expr {[dict get $count trunk] > 0 && ![llength $faults]}] \
        "[dict get $count trunk] trunk nets on $clock_route_layers, [llength $faults] wires or vias off it on $faulty_nets nets"
}

# reserved Metal5 tracks
# A shape fails when it comes closer to a reserved track centre than the clearance. An
# edge exactly at the clearance keeps the layer's minimum spacing to the chip's own
# minimum-width wire on the track.
check reserved_tracks {
    set layer [$tech findLayer $reserved_m5_layer]
    set centres [lmap y [reserved_m5_tracks] {expr {round($y * $dbu)}}]
    if {![llength $centres]} {
        error "no reserved tracks"
    }
    set first [lindex $centres 0]
    set last [lindex $centres end]
    set period [expr {round($reserved_m5_period * $dbu)}]
    set clearance [expr {round($reserved_m5_clearance * $dbu)}]
    proc near_track {y_min y_max} {
        upvar #0 first first last last period period clearance clearance
        set index [expr {int(floor(double($y_min - $clearance - $first) / $period)) + 1}]
        set centre [expr {$first + max($index, 0) * $period}]
        if {$centre > $y_min - $clearance && $centre < $y_max + $clearance && $centre <= $last} {
            return $centre
        }
        return ""
    }
    set counts [dict create signal 0 via 0 special 0 pin 0 fill 0]
    set faults {}
    proc shape_fault {kind owner box} {
        upvar #0 counts counts faults faults
        dict incr counts $kind
        lassign $box x_min y_min x_max y_max
        set centre [near_track $y_min $y_max]
        if {$centre ne ""} {
            lappend faults [format "%s %s (%s %s) (%s %s) at the track at y %s" $kind $owner \
                [::um $x_min] [::um $y_min] [::um $x_max] [::um $y_max] [::um $centre]]
        }
    }

    # masters
    # The kit's cells and the SRAM have no Metal5 geometry. Should a master bring some,
    # its instances are not read here, so the section stops.
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set shapes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend shapes {*}[$mpin getGeometry]
                }
            }
            foreach shape $shapes {
                if {[$shape getTechLayer] eq $layer} {
                    error "master [$master getName] has $reserved_m5_layer shapes, which are not read"
                }
            }
        }
    }

    # signal wires and their vias
    set via_boxes [dict create]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                if {[$shape getTechLayer] eq $layer} {
                    shape_fault signal [$net getName] [box_list [$shape getBox]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set name [$via getName]
            if {![dict exists $via_boxes $name]} {
                set boxes {}
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [box_list $box]
                    }
                }
                dict set via_boxes $name $boxes
            }
            lassign [$shape getViaXY] x y
            foreach box [dict get $via_boxes $name] {
                lassign $box x_min y_min x_max y_max
                shape_fault via [$net getName] [list [expr {$x + $x_min}] [expr {$y + $y_min}] \
                    [expr {$x + $x_max}] [expr {$y + $y_max}]]
            }
        }
    }

    # special wires, pins and fill
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    foreach box [$sbox getViaBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            shape_fault special [$net getName] [box_list $box]
                        }
                    }
                } elseif {[$sbox getTechLayer] eq $layer} {
                    shape_fault special [$net getName] [box_list $sbox]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    shape_fault pin [$bterm getName] [box_list $box]
                }
            }
        }
    }
    foreach fill [$block getFills] {
        if {[$fill getTechLayer] eq $layer} {
            shape_fault fill fill [box_list [$fill getRect]]
        }
    }

    puts [format "INFO reserved_tracks: %s shapes read: %s" $reserved_m5_layer \
        [join [lmap {kind number} $counts {format "%d %s" $number $kind}] ", "]]
    foreach fault [lrange $faults 0 9] {
        puts "INFO reserved_tracks: $fault"
    }
    result reserved_tracks [expr {![llength $faults]}] \
        "[llength $centres] tracks from y $reserved_m5_offset um every $reserved_m5_period um, [llength $faults] shapes within $reserved_m5_clearance um of one"
}

# padding
# Every cell of a padded master keeps a free site on each side along its row. Filler cells
# count as free, and so does a row end.
check padding {
    set padded [padded_masters]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [dict create]
    set off_row 0
    set row_boxes {}
    foreach row [$block getRows] {
        lappend row_boxes [box_list [$row getBBox]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set is_padded [expr {[$master getName] in $padded}]
        if {$is_padded && ![inside [$box xMin] [$box yMin] $row_boxes]} {
            incr off_row
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded $inst]
    }
    set checked 0
    set faults {}
    dict for {y cells} $rows {
        set previous {}
        foreach cell [lsort -integer -index 0 $cells] {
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
    set detail "$checked padded instances of [llength $padded] masters, [llength $faults] without a free site, $off_row off the rows"
    if {[llength $faults]} {
        append detail ", such as [lindex $faults 0]"
    }
    result padding [expr {$checked > 0 && ![llength $faults] && !$off_row}] $detail
}

# hold cells into the SRAMs
# Hold repair cells are counted on the way back from each SRAM signal input through
# single-input cells to the register or port that drives it, against the cells budgeted
# in the channels. Hold cells elsewhere are reported by kind.
proc single_input {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![is_register [$inst getMaster]]}]
}
proc is_register {master} {
    return [expr {[$master isBlock] || [$master isSequential]}]
}
check hold_budget {
    set sram_hold [dict create]
    set sram_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            incr sram_pins
            set steps 0
            while {[set driver [net_driver $net]] ne "" && $steps < 100} {
                set cell [$driver getInst]
                if {![single_input $cell]} {
                    break
                }
                if {[string match hold* [$cell getName]]} {
                    dict set sram_hold [$cell getName] 1
                }
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set net [$input getNet]
                    }
                }
                incr steps
            }
        }
    }
    set scan 0
    set other 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]] || [dict exists $sram_hold [$inst getName]]} {
            continue
        }
        set to_scan 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[[$load getMTerm] getName] eq "SCD"} {
                        set to_scan 1
                    }
                }
            }
        }
        incr [expr {$to_scan ? "scan" : "other"}]
    }
    set count [dict size $sram_hold]
    result hold_budget [expr {$sram_pins > 0 && $count <= $sram_hold_budget
        && $scan <= $scan_hold_budget && $other <= $functional_hold_budget}] \
        [join [list "$count hold cells on the way into $sram_pins SRAM inputs (budget $sram_hold_budget)" \
            "$scan driving a scan input directly (budget $scan_hold_budget)" \
            "$other on functional paths (budget $functional_hold_budget)"] ", "]
}

# global route overflow
# The global routing stage counts the gcell edges over their cut capacity after its final
# route from scratch and keeps the count in the database, with one congestion marker for
# each such edge. Both must be zero; a database without the count fails.
check groute_overflow {
    set recorded [odb::dbIntProperty_find $block final_groute_overflow_edges]
    if {$recorded eq "NULL"} {
        error "the database holds no count of the final global route"
    }
    set markers 0
    set congestion [$block findMarkerCategory "Global route"]
    if {$congestion ne "NULL"} {
        set markers [$congestion getMarkerCount]
    }
    set edges [$recorded getValue]
    result groute_overflow [expr {$edges == 0 && $markers == 0}] \
        "$edges gcell edges over their cut capacity after the final global route, $markers congestion markers"
}

foreach name $sections {
    if {$name ni $reported} {
        result $name 0 "gave no result"
    }
}
puts "rules_report: $failures failed"
exit [expr {$failures ? 1 : 0}]
