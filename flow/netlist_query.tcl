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
