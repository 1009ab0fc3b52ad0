set edit_block [ord::get_db_block]

# the gate that drives hresp, found back through any buffers
set edit_net [[$edit_block findBTerm hresp] getNet]
while 1 {
    set edit_driver ""
    foreach edit_iterm [$edit_net getITerms] {
        if {[$edit_iterm isOutputSignal]} {
            set edit_driver [$edit_iterm getInst]
        }
    }
    if {$edit_driver eq ""} {
        error "equiv_bad: nothing drives hresp"
    }
    set edit_master [[$edit_driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $edit_master]} {
        break
    }
    set edit_net [[$edit_driver findITerm A] getNet]
}

# its A1 and B1 inputs swapped
set edit_first [$edit_driver findITerm A1]
set edit_second [$edit_driver findITerm B1]
if {$edit_first eq "NULL" || $edit_second eq "NULL"} {
    error "equiv_bad: [$edit_driver getName] ($edit_master) has no A1 and B1 inputs"
}
set edit_first_net [$edit_first getNet]
set edit_second_net [$edit_second getNet]
if {$edit_first_net eq $edit_second_net} {
    error "equiv_bad: A1 and B1 of [$edit_driver getName] share a net"
}
$edit_first disconnect
$edit_second disconnect
$edit_first connect $edit_second_net
$edit_second connect $edit_first_net
puts "equiv_bad: swapped A1 and B1 of [$edit_driver getName] ($edit_master)"
