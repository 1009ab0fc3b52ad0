read_db $::env(LAYOUT_IN)

if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

# physical-only cells
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master] && $master ni $physical} {
        lappend physical $master
    }
}
puts "netlist: left out [lsort $physical]"

write_verilog -remove_cells $physical $::env(LAYOUT_OUT)
