set edit_block [ord::get_db_block]
set edit_tech [ord::get_db_tech]
set edit_dbu [$edit_block getDbUnitsPerMicron]

# the feed of the core_clk trunk rerouted on Metal3
set edit_net [[[$edit_block findInst clk_feed] findITerm X] getNet]
set edit_points {}
foreach edit_iterm [$edit_net getITerms] {
    lassign [$edit_iterm getAvgXY] edit_found edit_x edit_y
    lappend edit_points [list $edit_x $edit_y]
}
odb::dbWire_destroy [$edit_net getWire]
set edit_wire [odb::dbWire_create $edit_net]
set edit_encoder [odb::dbWireEncoder]
$edit_encoder begin $edit_wire
$edit_encoder newPath [$edit_tech findLayer Metal3] ROUTED
lassign [lindex $edit_points 0] edit_x edit_y
$edit_encoder addPoint $edit_x $edit_y
lassign [lindex $edit_points 1] edit_x_end edit_y_end
$edit_encoder addPoint $edit_x_end $edit_y
$edit_encoder addPoint $edit_x_end $edit_y_end
$edit_encoder end

# a ground strap of 10 um on a reserved Metal5 track near the middle of the die
set edit_die [$edit_block getDieArea]
set edit_centres [reserved_m5_tracks]
set edit_y [expr {round([lindex $edit_centres [expr {[llength $edit_centres] / 2}]] * $edit_dbu)}]
set edit_x [expr {([$edit_die xMin] + [$edit_die xMax]) / 2}]
set edit_swire [odb::dbSWire_create [$edit_block findNet VSS] ROUTED]
odb::dbSBox_create $edit_swire [$edit_tech findLayer Metal5] $edit_x [expr {$edit_y - 100}] \
    [expr {$edit_x + 10 * $edit_dbu}] [expr {$edit_y + 100}] STRIPE

# a padded cell pushed against the next cell on its row, fill cells aside
set edit_padded [padded_masters]
set edit_rows [dict create]
foreach edit_inst [$edit_block getInsts] {
    set edit_master [$edit_inst getMaster]
    if {![$edit_master isBlock] && ![$edit_master isFiller]} {
        dict lappend edit_rows [[$edit_inst getBBox] yMin] [list [[$edit_inst getBBox] xMin] $edit_inst]
    }
}
set edit_moved 0
dict for {edit_y edit_cells} $edit_rows {
    set edit_cells [lsort -integer -index 0 $edit_cells]
    for {set edit_index 0} {$edit_index < [llength $edit_cells] - 1} {incr edit_index} {
        set edit_cell [lindex $edit_cells $edit_index 1]
        if {[[$edit_cell getMaster] getName] in $edit_padded} {
            set edit_next [lindex $edit_cells [expr {$edit_index + 1}] 0]
            set edit_x [expr {$edit_next - [[$edit_cell getMaster] getWidth]}]
            $edit_cell setLocation $edit_x [lindex [$edit_cell getLocation] 1]
            set edit_moved 1
            break
        }
    }
    if {$edit_moved} {
        break
    }
}

# a hold cell ahead of an SRAM address pin, against a budget of none
set sram_hold_budget 0
foreach edit_inst [$edit_block getInsts] {
    if {[[$edit_inst getMaster] isBlock]} {
        set edit_pin [$edit_inst findITerm {A_ADDR[0]}]
        break
    }
}
set edit_net [$edit_pin getNet]
set edit_hold [odb::dbInst_create $edit_block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] hold_spoiled]
set edit_hold_net [odb::dbNet_create $edit_block hold_spoiled_net]
$edit_pin disconnect
[$edit_hold findITerm A] connect $edit_net
[$edit_hold findITerm X] connect $edit_hold_net
$edit_pin connect $edit_hold_net
$edit_hold setLocation {*}[$edit_inst getLocation]
$edit_hold setPlacementStatus PLACED

# a congestion marker of the global route, as an edge over its cut capacity leaves one
set edit_congestion [odb::dbMarkerCategory_createOrGet $edit_block "Global route"]
set edit_marker [odb::dbMarker_create $edit_congestion]
$edit_marker setComment "spoiled: capacity 22 usage 23"
