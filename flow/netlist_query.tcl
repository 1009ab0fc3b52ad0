# hierarchical names of the flat netlist, with any separator
proc path_of {name} {
    return [string map {. / \\ {}} $name]
}

# which pipe and table an SRAM instance holds: {u_ig lane2}, {u_eg l3} ..
proc sram_role {name} {
    set path [path_of $name]
    set pipe [lindex [split $path /] 0]
    if {[string match */u_cutwalk/* $path]} {
        return [list $pipe l3]
    }
    if {[string match */u_resolve/* $path]} {
        return [list $pipe action]
    }
    if {[regexp {/u_bucket/(.*)$} $path -> below]} {
        set below [regsub {/u_macro$} $below {}]
        set numbers [regexp -all -inline {[0-9]+} $below]
        if {[llength $numbers]} {
            return [list $pipe lane[lindex $numbers end]]
        }
    }
    return {}
}

proc srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# scan twin of a plain flop master, by the kit's naming (sg13g2_dfrbp_1 -> sg13g2_sdfrbp_1)
proc scan_twin {master_name} {
    if {![regsub {^sg13g2_df} $master_name sg13g2_sdf twin]} {
        return ""
    }
    return $twin
}

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# a cell whose only signal pin is an output
proc is_tie_master {master} {
    set signals 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signals
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$signals == 1 && $outputs == 1}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# port that clocks a pin, followed back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    set path {}
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set name [$net getName]
        if {[info exists ::clock_source_of($name)]} {
            set source $::clock_source_of($name)
            break
        }
        lappend path $name
        set source ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [$bterm getName]
            }
        }
        if {$source ne ""} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    foreach name $path {
        set ::clock_source_of($name) $source
    }
    return $source
}

# A flop whose data come from a port, a tie or the other domain, or the first register of
# a synchronizer wrapper, is the first stage of a synchronizer. No chain may end on one.
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return none
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[is_tie_master $master]} {
            return tie
        }
        if {[is_scan_flop $master]} {
            return [clock_source [$source findITerm CLK]]
        }
        set inputs {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return logic
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}
proc first_stage {inst clock} {
    if {[string match */stage1_q* [path_of [$inst getName]]]} {
        return 1
    }
    set source [data_source $inst]
    return [expr {$source in {port tie none} || ($source in $::scan_clocks && $source ne $clock)}]
}

# input pins on the nets that an instance drives
proc driven_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load isInputSignal]} {
                lappend pins $load
            }
        }
    }
    return $pins
}

# channel group of each SRAM, the one that holds most of the tie cells on its pins
proc sram_channels {} {
    set votes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || ![is_tie_master [$inst getMaster]]} {
            continue
        }
        foreach load [driven_pins $inst] {
            set owner [$load getInst]
            if {[[$owner getMaster] isBlock]} {
                dict incr votes [list [$owner getName] $group]
            }
        }
    }
    set channels [dict create]
    set best [dict create]
    dict for {key count} $votes {
        lassign $key name group
        if {![dict exists $best $name] || $count > [dict get $best $name]} {
            dict set best $name $count
            dict set channels $name $group
        }
    }
    return $channels
}

# channel group of one pin: a grouped cell's own group, or for an SRAM pin the channel
# that the SRAM faces
proc pin_channel {iterm channels} {
    set owner [$iterm getInst]
    if {[[$owner getMaster] isBlock]} {
        if {[dict exists $channels [$owner getName]]} {
            return [dict get $channels [$owner getName]]
        }
        return NULL
    }
    return [$owner getGroup]
}

# Repairs replace tie cells and add buffers, and the new cells belong to no group. The
# legalizer keeps such a cell out of the channels, so it stood below the SRAM band, and
# every tie wire or buffered channel net ran down through the channel mouth and back.
# Tie cells, buffers and inverters are taken in chains: a chain whose outside pins all
# meet one channel joins that channel's group and moves to the middle of those pins,
# which for a tie cell is beside its SRAM.
proc regroup_channel_cells {} {
    set block [ord::get_db_block]
    set channels [sram_channels]
    set candidates [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock]} {
            continue
        }
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs <= 1} {
            dict set candidates $inst 1
        }
    }
    set seen [dict create]
    set moved 0
    foreach start [dict keys $candidates] {
        if {[dict exists $seen $start]} {
            continue
        }
        dict set seen $start 1
        set chain {}
        set front [list $start]
        set groups {}
        set outside {}
        while {[llength $front]} {
            set inst [lindex $front end]
            set front [lrange $front 0 end-1]
            lappend chain $inst
            foreach iterm [$inst getITerms] {
                if {[set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    lappend groups NULL
                }
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst} {
                        continue
                    }
                    if {[dict exists $candidates $owner]} {
                        if {![dict exists $seen $owner]} {
                            dict set seen $owner 1
                            lappend front $owner
                        }
                        continue
                    }
                    set group [pin_channel $other $channels]
                    if {$group ni $groups} {
                        lappend groups $group
                    }
                    lappend outside $other
                }
            }
        }
        set groups [lsort -unique $groups]
        if {![llength $outside] || [llength $groups] != 1 || $groups eq "NULL"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $outside {
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set area [lindex [[$groups getRegion] getBoundaries] 0]
        foreach inst $chain {
            $groups addInst $inst
            set master [$inst getMaster]
            set x [expr {$sum_x / [llength $outside] - [$master getWidth] / 2}]
            set y [expr {$sum_y / [llength $outside] - [$master getHeight] / 2}]
            set x [expr {max([$area xMin], min([$area xMax] - [$master getWidth], $x))}]
            set y [expr {max([$area yMin], min([$area yMax] - [$master getHeight], $y))}]
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "channel cells: $moved tie cells, buffers and inverters rejoin the channel that all their chains meet"
    return $moved
}

# The tree builder sets each clock buffer amid its loads, but the buffer belongs to no
# group, and the legalizer keeps such a cell out of every fenced region. The leaf buffer
# of registers inside an SRAM channel was thus set below the SRAM band, up to 620 um from
# its registers, and that leaf wire broke the clock-pin slew limit at the typical corner
# (162 ps against 150 on 16 pins, run r16). A clock buffer whose loads all stand in one
# region, registers or buffers that have joined it, joins that region's group and is set
# at the middle of its loads. A buffer that a clock gate drives stays at the channel
# mouth beside the gate: when such a buffer went in too, the gate (sg13g2_slgcp_1) drove
# 370 um of wire at a slew of 0.43 ns and the registers spread 0.51 ns; kept out, the
# spread at the tree came to 0.177 ns (0.199 before) and no register clock pin read over
# 0.11 ns at the slow corner on the estimates (0.22 before).
proc signal_inputs {inst} {
    return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc regroup_clock_buffers {} {
    set block [ord::get_db_block]
    set channels [sram_channels]
    set moved 0
    set joined 1
    while {$joined} {
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]
                || [llength [set inputs [signal_inputs $inst]]] != 1 || ![drives_clock $inst]} {
                continue
            }
            set feeder [net_driver [[lindex $inputs 0] getNet]]
            if {$feeder eq "" || [llength [signal_inputs [$feeder getInst]]] != 1} {
                continue
            }
            set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
            set groups {}
            set loads {}
            foreach iterm [$output getITerms] {
                set owner [$iterm getInst]
                if {$owner eq $inst} {
                    continue
                }
                lappend loads $iterm
                if {[drives_clock $owner] && [$owner getGroup] eq "NULL"} {
                    lappend groups NULL
                } else {
                    lappend groups [pin_channel $iterm $channels]
                }
            }
            set groups [lsort -unique $groups]
            if {![llength $loads] || [llength $groups] != 1 || $groups eq "NULL"
                || [llength [$output getBTerms]]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $loads {
                set box [$iterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set area [lindex [[$groups getRegion] getBoundaries] 0]
            set master [$inst getMaster]
            set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
            set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
            set x [expr {max([$area xMin], min([$area xMax] - [$master getWidth], $x))}]
            set y [expr {max([$area yMin], min([$area yMax] - [$master getHeight], $y))}]
            $groups addInst $inst
            $inst setLocation $x $y
            incr moved
            set joined 1
        }
    }
    puts "clock buffers: $moved join the region that all their loads stand in"
    return $moved
}

# Nets into the SRAMs
# Signal inputs of the SRAMs that no tie cell holds; the clock pins are left out.
proc sram_input_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} {
                continue
            }
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [is_tie_master [[$driver getInst] getMaster]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# Sign-off's antenna check counts an SRAM input's gate from Metal2 up. Each such input has
# a diode beside its pin, but the router reached pin and diode from a long Metal2 run by
# separate jogs, one on Metal1 and one on Metal3, so at Metal2 the run met the gate
# without the diode: ratio 403.68 against 200 on one address net (run r17). Held to
# Metal3 to Metal5, the net meets pin and diode on Metal3 at the earliest, where both
# are joined, and its Metal2 is only the short pieces of pin access.
proc hold_sram_inputs {} {
    set nets [sram_input_nets]
    if {![llength $nets]} {
        error "sram inputs: no net into an SRAM input"
    }
    hold_to_layers [lmap net $nets {sta::db_to_sta_net $net}] $::sram_input_layers
    puts "sram inputs: [llength $nets] nets held to $::sram_input_layers"
    return $nets
}
