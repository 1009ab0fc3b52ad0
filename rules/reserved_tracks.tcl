# Every fourth Metal5 track of the block is kept free for the chip. The floorplan makes
# the Metal5 grid at 0.42 um from the die's south edge, with its first track at 0.42 um,
# and the first reserved track is track 2 of that grid. The power grid reads the same
# variables, in microns from the die's south edge.
set ::reserved_m5_layer Metal5
set ::reserved_m5_offset 1.26
set ::reserved_m5_period 1.68
set ::reserved_m5_clearance 0.31

# The obstruction stands for the chip's minimum-width wire (0.20 um). The router keeps the
# layer's minimum spacing (0.21 um) from it, which makes up the 0.31 um clearance and still
# leaves the neighbouring tracks (0.42 um away) free for the block. An obstruction as wide
# as the whole clearance would close those neighbours too, three Metal5 tracks in four.
set ::reserved_m5_blockage_width 0.20

proc reserved_m5_tracks {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::reserved_m5_layer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "reserved tracks: no $::reserved_m5_layer track grid"
    }
    if {[$layer getDirection] ne "HORIZONTAL"} {
        error "reserved tracks: $::reserved_m5_layer is not horizontal"
    }
    set dbu [$block getDbUnitsPerMicron]
    set offset [expr {round($::reserved_m5_offset * $dbu)}]
    set period [expr {round($::reserved_m5_period * $dbu)}]
    set tracks [$grid getGridY]
    if {[lsearch -exact -integer $tracks $offset] < 0} {
        error "reserved tracks: no $::reserved_m5_layer track at y $::reserved_m5_offset um"
    }
    set centres {}
    foreach y $tracks {
        if {$y >= $offset && ($y - $offset) % $period == 0} {
            lappend centres [expr {double($y) / $dbu}]
        }
    }
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    if {$period % $step} {
        error "reserved tracks: period $::reserved_m5_period um is off the track step"
    }
    return $centres
}

proc apply_reserved_tracks {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::reserved_m5_layer]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set half [expr {round($::reserved_m5_blockage_width * $dbu / 2)}]
    set centres [reserved_m5_tracks]
    foreach y $centres {
        set centre [expr {round($y * $dbu)}]
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half}] \
            [$die xMax] [expr {$centre + $half}]
    }
    puts [format "reserved tracks: %d on %s from y %.2f um every %.2f um, clearance %.2f um" \
        [llength $centres] $::reserved_m5_layer $::reserved_m5_offset $::reserved_m5_period \
        $::reserved_m5_clearance]
    return [llength $centres]
}
