# Every core cell of the kit with five or more signal pins keeps one free site on each
# side. The list is taken from the library's own pins, so scan flops are on it too.
set padding_min_signal_pins 5
set padding_sites 1

proc padded_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} {
                continue
            }
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins >= $::padding_min_signal_pins} {
                lappend names [$master getName]
            }
        }
    }
    return [lsort $names]
}

proc apply_padding {} {
    set masters [padded_masters]
    if {![llength $masters]} {
        error "padding: no master has $::padding_min_signal_pins signal pins"
    }
    set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
    puts "padding: $::padding_sites site each side on [llength $masters] masters: [join $masters { }]"
    return $masters
}
