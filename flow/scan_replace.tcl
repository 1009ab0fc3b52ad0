source flow/settings.tcl
source flow/netlist_query.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan replace: port scan_en has no net"
}

# swap every flop for its scan twin, scan enable on scan_en, scan input left for stitching
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin [scan_twin $name]
    if {$twin eq ""} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan replace: no $twin for [$inst getName]"
    }
    # The twin has two more pins, which dbInst swapMaster refuses, so the flop is rebuilt
    # under its own name with the same connections.
    set flop [$inst getName]
    $inst rename $flop.plain
    set scan [odb::dbInst_create $block $master $flop]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$scan findITerm [[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} {
            error "scan replace: $twin has no pin [[$iterm getMTerm] getName] of $name"
        }
        $pin connect $net
    }
    if {[set group [$inst getGroup]] ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SCE] connect $scan_enable
    dict incr swapped "$name -> $twin"
}

# every edge-triggered register other than the SRAMs must now scan
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_scan_flop $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan replace: [llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}

set total 0
dict for {swap count} $swapped {
    puts [format "scan replace: %6d %s" $count $swap]
    incr total $count
}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "scan replace: %d flops swapped, cell area %.0f um2 with tie cells, scan_en drives %d pins" \
    $total $area [llength [$scan_enable getITerms]]]

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
