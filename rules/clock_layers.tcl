# Clock nets from the root through the last buffer level route on Metal4 and Metal5 only.
# The router's clock range is set before the tree is built and again in every routing
# stage, and each trunk net also gets the range as its own once the tree exists.
set clock_route_layers Metal4-Metal5

proc apply_clock_layers {} {
    set_routing_layers -clock $::clock_route_layers
    puts "clock layers: trunk nets on $::clock_route_layers"
}

# A trunk net is a clock net whose every load is a buffer, an inverter or the clock pin of
# a clock gate, found from the clock sources down through those cells. With the clock
# range alone, 510 of these nets had wire on Metal2 and Metal3 away from their pins.
proc clock_tree_load {iterm} {
    set cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        return 1
    }
    return [expr {[get_property $cell is_clock_gate] && [get_property [sta::db_to_sta_pin $iterm] is_clock]}]
}

proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set front {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend front [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    set trunk {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set below {}
            set sinks 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {![clock_tree_load $iterm]} {
                    incr sinks
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend below [$output getNet]
                    }
                }
            }
            if {[llength $below] && !$sinks} {
                lappend trunk $net
            }
            lappend next {*}$below
        }
        set front $next
    }
    return $trunk
}

proc apply_trunk_layers {} {
    set nets [clock_trunk_nets]
    if {![llength $nets]} {
        error "clock layers: no trunk net below the clock sources"
    }
    hold_to_layers [lmap net $nets {sta::db_to_sta_net $net}] $::clock_route_layers
    puts "clock layers: [llength $nets] trunk nets held to $::clock_route_layers"
    return $nets
}
