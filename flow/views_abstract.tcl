source flow/settings.tcl
source rules/reserved_tracks.tcl

read_db $::env(VIEWS_DB)

# Every layer that the block uses is closed over the whole die. The reserved Metal5
# tracks are opened again from the centres written below.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)

# reserved tracks
set handle [open $::env(VIEWS_TRACKS) w]
puts $handle "layer $::reserved_m5_layer"
puts $handle "clearance $::reserved_m5_clearance"
foreach centre [reserved_m5_tracks] {
    puts $handle [format "centre %.3f" $centre]
}
close $handle
