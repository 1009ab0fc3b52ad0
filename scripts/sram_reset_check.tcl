source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# A register in the fan-in of an SRAM's enables, address or data must have no asynchronous
# reset, because a reset that reaches it inside the SRAM's hold window can write a wrong word.
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [regexp {^A_(ADDR|DIN|MEN|WEN|REN|BM)} $name]} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
}
if {![llength $pins]} {
    puts "sram_reset_check: no SRAM input pins found"
    exit 1
}

set registers [get_fanin -to $pins -startpoints_only -only_cells -flat]
set checked 0
set asynchronous {}
foreach cell $registers {
    if {[get_full_name $cell] eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        continue
    }
    incr checked
    set net [$reset getNet]
    set tied 0
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tiehi]} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        lappend asynchronous [$inst getName]
    }
}

puts "sram_reset_check: [llength $pins] SRAM input pins, $checked registers in their fan-in"
if {$checked == 0} {
    puts "FAIL sram_reset: no register found in the fan-in"
    puts "sram_reset_check: 1 failed"
    exit 1
}
if {[llength $asynchronous]} {
    puts "FAIL sram_reset: [llength $asynchronous] registers with an asynchronous reset, such as [lrange $asynchronous 0 4]"
    puts "sram_reset_check: 1 failed"
    exit 1
}
puts "PASS sram_reset: every register in the fan-in has its reset pin tied inactive"
puts "sram_reset_check: 0 failed"
