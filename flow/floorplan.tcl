source flow/settings.tcl
source flow/netlist_query.tcl
source rules/padding.tcl
source rules/clock_layers.tcl
source rules/reserved_tracks.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# cell area with every flop counted as its scan twin
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "floorplan: [$inst getName] has no scan twin $twin"
        }
        incr flops
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set sram_list [srams]
if {[llength $sram_list] != 12} {
    error "floorplan: [llength $sram_list] instances of $sram_master, 12 expected"
}

# outline
# The core is fixed since RTL freeze. The size that the netlist asks for is still printed,
# so that a later netlist can be seen to drift from the frozen outline.
set core_area [expr {($cell_area + $sram_area) / $target_utilization}]
set netlist_sites [expr {round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set netlist_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
puts [format "floorplan: the netlist at %.2f utilization and %.1f:1 asks for %d rows of %d sites, frozen at %d rows of %d sites" \
    $target_utilization $aspect_ratio $netlist_rows $netlist_sites $frozen_core_rows $frozen_core_sites]
set core_sites $frozen_core_sites
set core_rows $frozen_core_rows
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]

puts [format "floorplan: %d flops counted as scan flops, cell area %.0f um2, SRAM area %.0f um2" \
    $flops $cell_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um = %.3f mm2 (%d rows of %d sites), utilization %.4f, aspect %.3f" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $core_rows $core_sites \
    $utilization [expr {$core_width / $core_height}]]
puts [format "floorplan: die %.2f x %.2f um = %.3f mm2, core margin %.2f um (x) and %.2f um (y)" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] $margin_x $margin_y]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

set_routing_layers -signal $signal_layers
apply_clock_layers
apply_reserved_tracks

# SRAM roles
foreach inst $sram_list {
    set role [sram_role [$inst getName]]
    if {![llength $role] || [info exists sram_of($role)]} {
        error "floorplan: no single place for [$inst getName] ($role)"
    }
    set sram_of($role) $inst
}
foreach pipe $pipes {
    foreach pair $pairs {
        foreach table $pair {
            if {![info exists sram_of([list $pipe $table])]} {
                error "floorplan: no $table SRAM in $pipe"
            }
        }
    }
}

# Rotated by a quarter turn, the SRAM is as wide as the master is tall.
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getHeight]]
set sram_height [um [$sram getWidth]]
set band_rows [expr {int(ceil($sram_height / $row_height))}]
set band_height [expr {$band_rows * $row_height}]
set main_rows [expr {$core_rows - $band_rows}]
puts [format "floorplan: SRAM band %d rows = %.2f um, main band %d rows = %.2f um" \
    $band_rows $band_height $main_rows [expr {$main_rows * $row_height}]]

# channel widths
# Every SRAM pin that does not go to a tie cell fans out through the channel. Its wire
# leaves by the mouth on the two vertical layers, and the power straps, the channel's own
# cell pins and detours take the rest of those tracks. Each such pin also gets one cell at
# the SRAM edge, a capture flop for an output or a driver for an input, and the data
# inputs get the hold delay cells.
set padded [padded_masters]
proc padded_width {name} {
    set master [$::db findMaster $name]
    set width [um [$master getWidth]]
    if {$name in $::padded} {
        set width [expr {$width + 2 * $::padding_sites * $::site_width}]
    }
    return $width
}
set vertical_layers 0
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1
        && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]
        && [$layer getDirection] eq "VERTICAL"} {
        incr vertical_layers
    }
}
set capture_width [padded_width [scan_twin sg13g2_dfrbpq_1]]
set driver_width [padded_width $input_driver]
set hold_width [padded_width $hold_cell]
set channel_rows [expr {floor($sram_height / $row_height)}]

puts "floorplan: channel   pipe  fan-out pins  inputs  outputs  data  route um  cells um"
for {set index 0} {$index < [llength $pairs]} {incr index} {
    set need 0.0
    foreach pipe $pipes {
        set fanout 0
        set inputs 0
        set outputs 0
        set data 0
        foreach table [lindex $pairs $index] {
            set inst $sram_of([list $pipe $table])
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    set driver [net_driver $net]
                    if {($driver eq "" && ![llength [$net getBTerms]])
                        || ($driver ne "" && [is_tie_master [[$driver getInst] getMaster]])} {
                        continue
                    }
                } elseif {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
                    continue
                }
                incr fanout
                if {[$iterm isOutputSignal]} {
                    incr outputs
                } else {
                    incr inputs
                }
                if {[string match {A_DIN*} [[$iterm getMTerm] getName]]} {
                    incr data
                }
            }
        }
        set route [expr {$fanout * $track_x_pitch / ($vertical_layers * $channel_track_share)}]
        set row_length [expr {$outputs * $capture_width + $inputs * $driver_width
            + ceil($data * $hold_cells_per_data_pin) * $hold_width}]
        set cells [expr {$row_length / $channel_rows / $channel_density}]
        puts [format "floorplan: %-9s %-5s %12d %7d %8d %5d %9.1f %9.1f" \
            [join [lindex $pairs $index] +] $pipe $fanout $inputs $outputs $data $route $cells]
        set need [tcl::mathfunc::max $need $route $cells]
    }
    lappend channel_widths [expr {ceil($need / $site_width) * $site_width}]
}

# Each half holds six SRAMs and three channels. What is left goes to the gaps between
# pairs, two in each half and the middle one shared by both halves.
set half_width [expr {$core_width / 2}]
set spare [expr {$half_width - 6 * $sram_width - [tcl::mathop::+ {*}$channel_widths]}]
set pair_gap [expr {floor($spare / 2.5 / $site_width) * $site_width}]
puts [format "floorplan: channels %s um, gap between pairs %.2f um" [join $channel_widths " "] $pair_gap]
if {$pair_gap < $min_pair_gap} {
    error [format "floorplan: SRAM band does not fit, %.1f um short in each half" \
        [expr {2.5 * ($min_pair_gap - $pair_gap)}]]
}

# macro orientation by query: a pair's western SRAM has its pins on its east edge, the
# eastern one on its west edge, both with bit 0 at the south end
proc pin_side {inst} {
    set box [$inst getBBox]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] == [$box xMax]} {
            incr east
        } elseif {[$pin xMin] == [$box xMin]} {
            incr west
        } else {
            return other
        }
    }
    if {$east && !$west} {
        return east
    }
    if {$west && !$east} {
        return west
    }
    return mixed
}
proc bit_zero_south {inst} {
    set low [[$inst findITerm {A_ADDR[0]}] getBBox]
    set high [[$inst findITerm {A_ADDR[8]}] getBBox]
    return [expr {[$low yMin] < [$high yMin]}]
}
set probe [lindex $sram_list 0]
$probe setPlacementStatus PLACED
foreach orient {R90 MXR90 R270 MYR90} {
    $probe setOrient $orient
    if {[bit_zero_south $probe]} {
        set orient_for([pin_side $probe]) $orient
    }
}
foreach side {east west} {
    if {![info exists orient_for($side)]} {
        error "floorplan: no orientation puts the SRAM pins on its $side edge"
    }
}
puts "floorplan: SRAM pins east with $orient_for(east), west with $orient_for(west)"

# macro placement
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set sram_y [expr {[um [$core yMin]] + $main_rows * $row_height}]
proc on_site {x mode} {
    set sites [expr {($x - $::core_left) / $::site_width}]
    set sites [expr {$mode eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {$::core_left + $sites * $::site_width}]
}
proc place_sram {inst x orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $::sram_y]
    $inst setPlacementStatus FIRM
}

# Channels are listed west to east with their usable x range inside the pin halos.
set halo [expr {$pin_halo_sites * $site_width}]
set channels {}
puts "floorplan: macro                                  x         y        orient"
foreach pipe $pipes {
    set edge [expr {$pipe eq "u_ig" ? $core_left : $core_right}]
    for {set index 0} {$index < [llength $pairs]} {incr index} {
        lassign [lindex $pairs $index] outer inner
        set channel [lindex $channel_widths $index]
        if {$pipe eq "u_ig"} {
            set outer_x [on_site $edge up]
            set inner_x [on_site [expr {$outer_x + $sram_width + $channel}] up]
            place_sram $sram_of([list $pipe $outer]) $outer_x $orient_for(east)
            place_sram $sram_of([list $pipe $inner]) $inner_x $orient_for(west)
            set west_edge [expr {$outer_x + $sram_width}]
            set east_edge $inner_x
            set edge [expr {$inner_x + $sram_width + $pair_gap}]
        } else {
            set outer_x [on_site [expr {$edge - $sram_width}] down]
            set inner_x [on_site [expr {$outer_x - $channel - $sram_width}] down]
            place_sram $sram_of([list $pipe $outer]) $outer_x $orient_for(west)
            place_sram $sram_of([list $pipe $inner]) $inner_x $orient_for(east)
            set west_edge [expr {$inner_x + $sram_width}]
            set east_edge $outer_x
            set edge [expr {$inner_x - $pair_gap}]
        }
        lappend channels [list $pipe $index [expr {$west_edge + $halo}] [expr {$east_edge - $halo}]]
        set channel_centre($pipe,$index) [expr {($west_edge + $east_edge) / 2}]
        foreach table [list $outer $inner] {
            set inst $sram_of([list $pipe $table])
            lassign [$inst getLocation] x y
            puts [format "floorplan: %-36s %9.3f %9.3f  %s" [$inst getName] [um $x] [um $y] [$inst getOrient]]
        }
    }
}
set channels [lsort -real -index 2 $channels]

# checks on the macros
foreach inst $sram_list {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % [dbu 0.005]} {
            error "floorplan: [$inst getName] is off the manufacturing grid"
        }
    }
    foreach other $sram_list {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# No row runs under an SRAM, and the row below the band stops short of them too, so that
# no Metal1 rail meets an SRAM obstruction. The pin edges keep a halo for the router. Row
# pieces under half a channel wide, which are those in the gaps between pairs, are dropped,
# so that the band takes cells only in the channels.
set short_row [expr {([tcl::mathfunc::min {*}$channel_widths] - 2 * $halo) / 2}]
cut_rows -halo_width_x $halo -halo_width_y $row_height -row_min_width $short_row
set band_bottom [dbu $sram_y]
set channel_row_count 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $band_bottom} {
        incr channel_row_count
    }
}
puts "floorplan: [llength [$block getRows]] rows, $channel_row_count of them in the channels"

# one tie cell for each tied pin, next to it
repair_tie_fanout

# SRAM read data leave about 0.5 ns of the cycle, so the capture flops are held in the
# channel that the SRAM faces, with the tie cells of its pins. A lane pair's masked
# compares and pair winner, the logic between its capture flops and the next registers,
# join them. Global placement keeps other cells out of a region, and later repairs may
# still use the room.
proc is_register {master} {
    return [expr {[$master isBlock] || [scan_twin [$master getName]] ne "" || [is_scan_flop $master]}]
}
set reached [dict create]
foreach channel $channels {
    lassign $channel pipe index west east
    set name channel_${pipe}_$index
    set members [dict create]
    set front {}
    foreach table [lindex $pairs $index] {
        foreach iterm [$sram_of([list $pipe $table]) getITerms] {
            if {[set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            if {![$iterm isOutputSignal]} {
                set driver [net_driver $net]
                if {$driver ne "" && [is_tie_master [[$driver getInst] getMaster]]} {
                    dict set members [$driver getInst] tie
                }
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [scan_twin [[$inst getMaster] getName]] ne ""} {
                    dict set members $inst capture
                    lappend front $inst
                }
            }
        }
    }
    if {[string match lane* [lindex $pairs $index 0]]} {
        while {[llength $front]} {
            set next {}
            foreach inst $front {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                        continue
                    }
                    foreach load [$net getITerms] {
                        set cell [$load getInst]
                        if {![dict exists $members $cell] && ![is_register [$cell getMaster]]} {
                            dict set members $cell logic
                            lappend next $cell
                        }
                    }
                }
            }
            set front $next
        }
    }
    set members_of($name) $members
    dict for {inst kind} $members {
        if {$kind eq "logic"} {
            dict lappend reached $inst $name
        }
    }
}

# Logic that the walks from two channels both reach, such as the winner over all four lanes,
# joins neither: it stays in the main band between them. Held in the channel walked last,
# it gave the u_eg lane0 and lane1 channel 1,773 nets, 164 of them to cells more than 60 um
# west of it and 348 to cells below its mouth (run r14b), where global routing overflowed
# at the corner of the mouth (runs r06 to r15). Kept out, it leaves 1,220, 106 and 197
# (run r16).
foreach channel $channels {
    lassign $channel pipe index west east
    set name channel_${pipe}_$index
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $west] $band_bottom [dbu $east] [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set counts [dict create capture 0 tie 0 logic 0 shared 0]
    dict for {inst kind} $members_of($name) {
        if {$kind eq "logic" && [llength [dict get $reached $inst]] > 1} {
            dict incr counts shared
            continue
        }
        $group addInst $inst
        dict incr counts $kind
    }
    puts "floorplan: region $name holds [dict get $counts capture] capture flops,\
        [dict get $counts tie] tie cells and [dict get $counts logic] logic cells;\
        [dict get $counts shared] logic cells reached from another channel stay out"
}

source flow/pins.tcl

# soft guides in the main band, each box sized for its cells at the channel density
proc guide {name members x_low y_low x_high y_high} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: region %s holds %d cells in x %.2f to %.2f, y %.2f to %.2f um" \
        $name [llength $members] $x_low $x_high $y_low $y_high]
}
proc members_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$::db findMaster $twin]
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
proc on_row {y mode} {
    set rows [expr {($y - [um [$::core yMin]]) / $::row_height}]
    set rows [expr {$mode eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    return [expr {[um [$::core yMin]] + $rows * $::row_height}]
}
proc port_span {pattern axis} {
    set low ""
    set high ""
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            set value [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
            if {$low eq "" || $value < $low} {
                set low $value
            }
            if {$high eq "" || $value > $high} {
                set high $value
            }
        }
    }
    return [list [um $low] [um $high]]
}

# The AHB slave and the queues sit at the west edge beside the bus pins, as the plan has
# them, and not where the pipelines' pull would leave them.
set members {}
foreach inst [$block getInsts] {
    if {[string match {u_ahb/*} [path_of [$inst getName]]]
        || [string match {u_cmd_fifo/*} [path_of [$inst getName]]]
        || [string match {u_rsp_fifo/*} [path_of [$inst getName]]]} {
        lappend members $inst
    }
}
lassign [port_span h* y] low high
set low [on_row $low down]
set high [on_row $high up]
set width [expr {[members_area $members] / $channel_density / ($high - $low)}]
guide west_bus $members $core_left $low [on_site [expr {$core_left + $width}] up] $high

# The action output registers sit above the action pins, so that the output budget is not
# spent on wire across the main band.
foreach pipe $pipes prefix {ig_ eg_} {
    set members {}
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}act_* [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
            continue
        }
        while {[set driver [net_driver $net]] ne ""} {
            set inst [$driver getInst]
            if {[scan_twin [[$inst getMaster] getName]] ne ""} {
                lappend members $inst
                break
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] eq "NULL"} {
                break
            }
        }
    }
    lassign [port_span ${prefix}act_* x] low high
    set low [on_site [expr {$low - $halo}] down]
    set high [on_site [expr {$high + $halo}] up]
    set height [expr {[members_area $members] / $channel_density / ($high - $low)}]
    guide outputs_$pipe $members $low [um [$core yMin]] $high [on_row [expr {[um [$core yMin]] + $height}] up]
}

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
