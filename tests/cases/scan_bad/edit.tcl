# deliberate test fault: the last flop of chain 3 loses its scan input and its scan enable
set block [ord::get_db_block]
set flop ""
foreach iterm [[[$block findBTerm scan_out\[3\]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set flop [$iterm getInst]
    }
}
if {$flop eq ""} {
    error "scan_bad: scan_out\[3\] has no flop behind it"
}
[$flop findITerm SCD] disconnect
set enable [$flop findITerm SCE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
