# words: top=NAME out=DIR sdc=FILE [threads=N] [sdc_dir=DIR] [stages=0|1], then the RTL files in order
set settings [dict create threads 8 sdc_dir /opt/signoff stages 1]
set rtl_files {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        dict set settings $key $value
    } else {
        lappend rtl_files $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $settings $key]} { error "synth.tcl: no $key= given" }
}
if {![llength $rtl_files]} { error "synth.tcl: no RTL files given" }
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# wires from the process, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# cells that only the layout flow or an RTL wrapper may place
# Scan flops are swapped in after the floorplan, and clock gates and latches come only from
# the wrappers that instantiate them.
set_dont_use {
    sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
    sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# registers as written, so that the layout can be compared with the RTL bit by bit
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]

# an always-enabled clock gate would otherwise be removed
set gates [get_cells -quiet -of_objects [get_pins -quiet -hierarchical */SCE]]
if {[llength $gates]} {
    set_dont_touch $gates
}

if {[dict get $settings stages]} {
    synthesize -stages $out/stages
} else {
    synthesize
}

# reports
report_results > $out/results.rpt
report_checks -path_count 20 -format full -digits 3 > $out/timing.rpt
report_checks -path_count 200 -format end -digits 3 >> $out/timing.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_memories > $out/memories.rpt

foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [all_registers -clock $name -data_pins]
    set worst 1e30
    foreach pin $ends {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    lappend clock_slack [format "%-10s %10s %10d" $name [format %.3f $worst] [llength $ends]]
}

# cell counts, with buffers and ties apart as the size limit counts them
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_*df* $master]} {
        dict incr counts flops
    } elseif {$master eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gates
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set report [open $out/cell_count.rpt w]
puts $report [format "%-24s %12s" figure value]
dict for {key value} $counts {
    puts $report [format "%-24s %12d" $key $value]
}
puts $report [format "%-24s %12d" cells_less_buffers_ties $logic]
puts $report [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts $report ""
puts $report [format "%-10s %10s %10s" clock worst_ns endpoints]
foreach line $clock_slack {
    puts $report $line
}
close $report

write_netlist -flat $out/$top.v
