# ports by name, buses in bit order
set port_bits [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend port_bits $base [list $bit $name]
    } else {
        dict lappend port_bits $name [list 0 $name]
    }
}
proc port_pins {base} {
    if {![dict exists $::port_bits $base]} {
        error "pins: no port $base"
    }
    set names {}
    foreach entry [lsort -integer -index 0 [dict get $::port_bits $base]] {
        lappend names [lindex $entry 1]
    }
    return $names
}

# pins of the least width and area of their layer, flush with the die edge
proc pin_shape {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set area [expr {double([$layer getArea]) / $dbu / $dbu}]
    set length [expr {ceil($area / $width / 0.005 - 1e-6) * 0.005}]
    return [list $width $length]
}
lassign [pin_shape $south_pin_layer] south_width south_length
lassign [pin_shape $west_pin_layer] west_width west_length
set south_pitch [expr {$south_pin_tracks * $track_x_pitch}]
set west_pitch [expr {$west_pin_tracks * $track_y_pitch}]
set placed {}

# South edge: each direction's key bus and then its action bus, bit 0 westmost, centred
# under the tree channel of its own pipe.
foreach pipe $pipes prefix {ig_ eg_} {
    set names {}
    set fields {}
    foreach field [concat $key_fields $action_fields] {
        set bits [port_pins $prefix$field]
        lappend fields [list $prefix$field [llength $names] [llength $bits]]
        lappend names {*}$bits
    }
    set span [expr {([llength $names] - 1) * $south_pitch}]
    set x [expr {round(($channel_centre($pipe,1) - $span / 2) / $track_x_pitch) * $track_x_pitch}]
    set first $x
    foreach name $names {
        place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {$south_length / 2}]] \
            -pin_size [list $south_width $south_length]
        lappend placed $name
        set x [expr {$x + $south_pitch}]
    }
    puts [format "pins: %s south %d pins, x %.2f to %.2f um, pitch %.2f um" \
        $pipe [llength $names] $first [expr {$first + $span}] $south_pitch]
    foreach field $fields {
        lassign $field base start count
        puts [format "pins:   %-20s %3d pins from x %.2f" $base $count [expr {$first + $start * $south_pitch}]]
    }
}
set south_count [llength $placed]

# West edge, south to north, centred on the main band.
set west_order {
    scan_in scan_en scan_mode core_rst_n core_clk hresetn hclk
    hsel htrans hwrite hsize haddr hwdata hready hreadyout hresp hrdata scan_out
}
set names {}
foreach base $west_order {
    lappend names {*}[port_pins $base]
}
set span [expr {([llength $names] - 1) * $west_pitch}]
set main_centre [expr {[um [$core yMin]] + $main_rows * $row_height / 2}]
set y [expr {round(($main_centre - $span / 2) / $track_y_pitch) * $track_y_pitch}]
set first $y
foreach name $names {
    place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$west_length / 2}] $y] \
        -pin_size [list $west_length $west_width]
    lappend placed $name
    set y [expr {$y + $west_pitch}]
}
puts [format "pins: west %d pins, y %.2f to %.2f um, pitch %.2f um" \
    [llength $names] $first [expr {$first + $span}] $west_pitch]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no edge given for [join $unplaced { }]"
}
if {$south_count != 492 || [llength $names] != 128} {
    error "pins: $south_count south and [llength $names] west, 492 and 128 expected"
}
