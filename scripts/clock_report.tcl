source flow/settings.tcl
source flow/netlist_query.tcl
source $::env(CLOCK_TARGETS)

# corner libraries
# One corner is loaded a session, because with several corners loaded the clock latencies
# of one corner can mix into the figures of another.
set corner $::env(CLOCK_CORNER)
set corner_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
    typical {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $corner_libs $corner]} {
    error "no corner named $corner"
}
lassign [dict get $corner_libs $corner] cell_lib sram_lib
read_liberty $kit_root/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit_root/sg13g2_sram/lib/$sram_lib.lib

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# parasitics
# The extracted figures reach timing only through a SPEF, which is read back and removed.
# The rules hold one process corner, so every corner sees the same wire RC.
set rc_rules $::env(CLOCK_RC_RULES)
if {$rc_rules eq "" || ![file readable $rc_rules]} {
    error "no extraction rules at '$rc_rules'"
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(CLOCK_SPEF)
read_spef $::env(CLOCK_SPEF)
file delete $::env(CLOCK_SPEF)
set parasitics "extracted from the routed wires with $rc_rules"
puts "INFO parasitics: $corner corner, $parasitics"

# Extraction refuses a layout with unrouted or overlapping cells, so a spoiled copy is
# edited once the parasitics are in.
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {core_clk hclk}
set sections utilization
foreach clock $clocks {
    lappend sections insertion_$clock skew_$clock
}
lappend sections sram_lead
set failures 0
set reported {}
proc result {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $::corner, $detail"
    lappend ::reported $name
    if {!$passed} {
        incr ::failures
    }
}
proc note {name detail} {
    puts "INFO $name: $::corner, $detail"
    lappend ::reported $name
}
proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        result $name 0 "could not be evaluated: $message"
    }
}

# Rise arrival at a clock pin, midway between its early and late figure, which takes out
# the derate of the constraints as the tree loop does.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
    }
    return [expr {($early + $late) / 2.0}]
}

proc is_sram {pin} {
    return [expr {[get_property [get_property $pin instance] ref_name] eq $::sram_master}]
}

# utilization
# Fill, tap, antenna and end cells are physical only and are left out of the cell area.
check utilization {
    set cell_area 0.0
    set sram_area 0.0
    set cells 0
    set excluded [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$type eq "BLOCK"} {
            set sram_area [expr {$sram_area + $area}]
        } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            dict incr excluded $type
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$cells == 0 || $sram_area == 0.0 || $core_area == 0.0} {
        error "$cells cells, SRAM area $sram_area um2, core area $core_area um2"
    }
    set left_out [lmap {type count} $excluded {format "%d %s" $count $type}]
    if {![llength $left_out]} {
        set left_out none
    }
    note utilization [format "%.4f of the core against the floorplan target of %.2f: %d cells %.0f um2, SRAMs %.0f um2, core %.0f um2, physical-only cells left out: %s" \
        [expr {($cell_area + $sram_area) / $core_area}] $target_utilization $cells $cell_area \
        $sram_area $core_area [join $left_out ", "]]
    note utilization "not judged, as the design plan gives the outline figure and no ceiling for the routed layout"
}

# insertion delay and skew
# Registers are the flops and latches on the clock, SRAMs left out.
foreach clock $clocks {
    check insertion_$clock {
        set arrivals {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {![is_sram $pin]} {
                lappend arrivals [list [arrival $pin] [get_full_name $pin]]
            }
        }
        if {![llength $arrivals]} {
            error "no register clock pins on $clock"
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set values [lmap item $arrivals {lindex $item 0}]
        set register_mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set earliest($clock) [lindex $arrivals 0]
        set latest($clock) [lindex $arrivals end]
        note insertion_$clock [format "%d register clock pins, arrival min %.3f mean %.3f max %.3f ns" \
            [llength $values] [lindex $values 0] $register_mean($clock) [lindex $values end]]
    }
    check skew_$clock {
        if {![info exists latest($clock)]} {
            error "no register arrivals on $clock"
        }
        lassign $earliest($clock) early_value early_pin
        lassign $latest($clock) late_value late_pin
        set spread [expr {$late_value - $early_value}]
        result skew_$clock [expr {$spread <= $skew_limit}] \
            [format "spread %.3f ns against %.2f ns, earliest %s %.3f ns, latest %s %.3f ns" \
            $spread $skew_limit $early_pin $early_value $late_pin $late_value]
    }
}

set all_registers [llength [all_registers -clock_pins]]
set clocked [tcl::mathop::+ {*}[lmap clock [all_clocks] {llength [all_registers -clock_pins -clock $clock]}]]
if {$clocked != $all_registers} {
    puts "INFO registers: [expr {$all_registers - $clocked}] of $all_registers register clock pins have no clock"
}

# SRAM clock lead over the core_clk register mean
check sram_lead {
    if {![info exists register_mean(core_clk)]} {
        error "no core_clk register mean"
    }
    set leads {}
    foreach inst [lsort [lmap inst [srams] {$inst getName}]] {
        set lead [expr {$register_mean(core_clk) - [arrival [get_pins $inst/A_CLK]]}]
        lappend leads [list $lead $inst]
        puts [format "INFO sram_lead: %s, %s leads by %.3f ns" $corner $inst $lead]
    }
    if {[llength $leads] != $sram_count} {
        error "[llength $leads] SRAMs found, $sram_count expected"
    }
    set leads [lsort -real -index 0 $leads]
    lassign [lindex $leads 0] least least_inst
    lassign [lindex $leads end] most most_inst
    set detail [format "%d SRAMs lead the register mean of %.3f ns by %.3f (%s) to %.3f ns (%s)" \
        [llength $leads] $register_mean(core_clk) $least $least_inst $most $most_inst]
    if {$corner eq $lead_corner} {
        set low [expr {$lead_target - $lead_below}]
        set high [expr {$lead_target + $lead_above}]
        result sram_lead [expr {$least >= $low && $most <= $high}] \
            [format "%s against %.2f ns, window %.2f to %.2f ns" $detail $lead_target $low $high]
    } else {
        note sram_lead "$detail, judged at the $lead_corner corner only"
    }
}

foreach name $sections {
    if {$name ni $reported} {
        result $name 0 "gave no result"
    }
}
puts "clock_report: $failures failed at the $corner corner"
exit [expr {$failures ? 1 : 0}]
