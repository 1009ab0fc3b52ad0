proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc sram_band_bottom {} {
    set bottom ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set y [[$inst getBBox] yMin]
            if {$bottom eq "" || $y < $bottom} {
                set bottom $y
            }
        }
    }
    return $bottom
}

# cell area with padding over the core area below the SRAM band, counting every cell
# until the cells are placed
proc main_band_density {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
    set padded [padded_masters]
    set area 0.0
    set bottom [sram_band_bottom]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ([$inst isPlaced] && [[$inst getBBox] yMin] >= $bottom)} {
            continue
        }
        set width [expr {double([$master getWidth]) / $dbu}]
        if {[$master getName] in $padded} {
            set width [expr {$width + 2 * $::padding_sites * $site}]
        }
        set area [expr {$area + $width * [$master getHeight] / $dbu}]
    }
    set core [$block getCoreArea]
    set band [expr {double([$core dx]) * ($bottom - [$core yMin]) / $dbu / $dbu}]
    return [expr {$area / $band}]
}

proc report_utilization {stage} {
    set block [ord::get_db_block]
    set padded [padded_masters]
    set cells 0
    set padded_cells 0
    set cell_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set sram_area [expr {$sram_area + [cell_area $inst]}]
            continue
        }
        incr cells
        if {[[$inst getMaster] getName] in $padded} {
            incr padded_cells
        }
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "%s: %d cells (%d padded), cell area %.0f um2, SRAM area %.0f um2" \
        $stage $cells $padded_cells $cell_area $sram_area]
    puts [format "%s: utilization %.4f, padded density of the main band %.4f" \
        $stage [expr {($cell_area + $sram_area) / $core_area}] [main_band_density]]
}

# worst and total negative setup slack of the paths captured by each clock
proc report_clock_slack {stage} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} {
            puts "$stage: $name has no timed path"
            continue
        }
        set wns [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_group $name -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts [format "%s: clock %-8s WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints" \
            $stage $name [expr {min($wns, 0.0)}] $tns [llength $failing]]
        puts [format "%s: clock %-8s worst slack %.3f ns" $stage $name $wns]
    }
}
