# Four hold delay cells ahead of one core_clk register, one hclk register and one SRAM clock
# pin, each the first by name. The new nets have no wires, so only the cells add delay. Each
# spoiled item is named, so that the test can find it in a failed section.
proc delay_chain {pin prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    for {set stage 0} {$stage < 4} {incr stage} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}_$stage -net_name ${prefix}_${stage}_net
    }
}

foreach edit_clock {core_clk hclk} {
    set edit_pins {}
    foreach edit_register [all_registers -clock_pins -clock $edit_clock] {
        if {[get_property [get_property $edit_register instance] ref_name] ne $sram_master} {
            lappend edit_pins [get_full_name $edit_register]
        }
    }
    set edit_pin [lindex [lsort $edit_pins] 0]
    delay_chain [get_pins $edit_pin] spoil_$edit_clock
    puts "spoiled $edit_pin"
}

set edit_sram [lindex [lsort [lmap inst [srams] {$inst getName}]] 0]
delay_chain [get_pins $edit_sram/A_CLK] spoil_sram
puts "spoiled $edit_sram"
