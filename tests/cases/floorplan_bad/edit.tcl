set edit_block [ord::get_db_block]
set edit_die [$edit_block getDieArea]

# bit 0 of the ingress destination address on the north edge
set edit_pin [$edit_block findBTerm {ig_key_da[0]}]
set edit_box [lindex [[lindex [$edit_pin getBPins] 0] getBoxes] 0]
set edit_layer [$edit_box getTechLayer]
set edit_x [$edit_box xMin]
set edit_width [$edit_box getDX]
set edit_height [$edit_box getDY]
odb::dbBPin_destroy [lindex [$edit_pin getBPins] 0]
set edit_bpin [odb::dbBPin_create $edit_pin]
odb::dbBox_create $edit_bpin $edit_layer $edit_x [expr {[$edit_die yMax] - $edit_height}] \
    [expr {$edit_x + $edit_width}] [$edit_die yMax]
$edit_bpin setPlacementStatus FIRM

# the egress level-3 SRAM turned with its pins to the die edge
foreach edit_inst [$edit_block getInsts] {
    if {[string match *u_eg*u_cutwalk*u_macro [$edit_inst getName]]} {
        set edit_location [$edit_inst getLocation]
        $edit_inst setPlacementStatus PLACED
        $edit_inst setOrient [expr {[$edit_inst getOrient] eq "R90" ? "MXR90" : "R90"}]
        $edit_inst setLocation {*}$edit_location
        $edit_inst setPlacementStatus FIRM
    }
}

# a scan flop pushed against the next cell on its row
set edit_rows [dict create]
foreach edit_inst [$edit_block getInsts] {
    if {![[$edit_inst getMaster] isBlock]} {
        dict lappend edit_rows [[$edit_inst getBBox] yMin] [list [[$edit_inst getBBox] xMin] $edit_inst]
    }
}
dict for {edit_y edit_cells} $edit_rows {
    set edit_cells [lsort -integer -index 0 $edit_cells]
    for {set edit_index 0} {$edit_index < [llength $edit_cells] - 1} {incr edit_index} {
        set edit_flop [lindex $edit_cells $edit_index 1]
        if {[[$edit_flop getMaster] findMTerm SCD] ne "NULL"} {
            set edit_next [lindex $edit_cells [expr {$edit_index + 1}] 0]
            set edit_x [expr {$edit_next - [[$edit_flop getMaster] getWidth]}]
            $edit_flop setLocation $edit_x [lindex [$edit_flop getLocation] 1]
            break
        }
    }
    if {$edit_index < [llength $edit_cells] - 1} {
        break
    }
}
