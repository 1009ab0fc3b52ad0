# PROBE_MODE none, fill or vss: the fill of PROBE_WINDOW is left out, added as dbFill
# shapes, or added as boxes of a special wire of VSS
foreach lef $::env(PROBE_LEFS) {
    read_lef $lef
}
read_def $::env(PROBE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# fill of the window
lassign $::env(PROBE_WINDOW) left bottom right top
set mode $::env(PROBE_MODE)
if {$mode eq "vss"} {
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
}
set added 0
set file [open $::env(PROBE_FILL)]
while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {$x1 < $left || $x2 > $right || $y1 < $bottom || $y2 > $top} continue
    set layer [$tech findLayer $name]
    if {$mode eq "fill"} {
        odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    } elseif {$mode eq "vss"} {
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
    }
    incr added
}
close $file
puts "probe: mode $mode, $added rectangles in the window, [llength [$block getFills]] dbFill in the block"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROBE_RULES)
write_spef $::env(PROBE_OUT)
