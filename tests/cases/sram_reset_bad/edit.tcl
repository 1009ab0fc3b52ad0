# one register behind an SRAM write enable reset from the core reset pin
set edit_block [ord::get_db_block]
set edit_sram [lindex [lsearch -all -inline -regexp [lmap i [$edit_block getInsts] {$i getName}] {u_macro$}] 0]
set edit_pin [sta::db_to_sta_pin [[$edit_block findInst $edit_sram] findITerm A_WEN]]
set edit_register ""
foreach edit_cell [get_fanin -to $edit_pin -startpoints_only -only_cells -flat] {
    if {[get_full_name $edit_cell] ne ""} {
        set edit_register [sta::sta_to_db_inst $edit_cell]
        break
    }
}
set edit_reset [$edit_register findITerm RESET_B]
$edit_reset disconnect
$edit_reset connect [[$edit_block findBTerm core_rst_n] getNet]
puts "edit: [$edit_register getName] reset from core_rst_n"
