# One corner is loaded a session, because with several loaded a view can take another
# corner's clock latency.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set corner $::env(VIEWS_CORNER)
set raw $::env(VIEWS_OUT).raw
write_timing_model -library_name vtu_$corner -cell_name vtu $raw

# The first line, a comment naming the writer, gives way to the line that names the
# command and the commit.
set handle [open $raw]
set text [read $handle]
close $handle
if {![string match "/\\**\\*/\n*" $text]} {
    error "views: $raw does not open with a comment line"
}
set text [string range $text [expr {[string first \n $text] + 1}] end]
set handle [open $::env(VIEWS_OUT) w]
puts -nonewline $handle "/* Made by make views from commit $::env(VIEWS_COMMIT), corner $corner, mode func. */\n$text"
close $handle
file delete $raw
