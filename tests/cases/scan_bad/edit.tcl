# deliberate test fault: the last flop of chain 3 loses its scan input and its scan enable
set block [ord::get_db_block]
set net [[$block findBTerm scan_out\[3\]] getNet]
set flop ""
for {set steps 0} {$steps < 10 && $flop eq ""} {incr steps} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        break
    }
    if {[$driver findITerm SCD] ne "NULL"} {
        set flop $driver
        break
    }

    # a port buffer between the flop and scan_out
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
}
if {$flop eq ""} {
    error "scan_bad: scan_out\[3\] has no flop behind it"
}
[$flop findITerm SCD] disconnect
set enable [$flop findITerm SCE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
