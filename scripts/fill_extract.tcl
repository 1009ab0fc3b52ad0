foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# cut resistances of sign-off's extraction
foreach {layer ohms} $::env(FILL_CUT_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}

# fill as grounded wires
# Extraction skips dbFill shapes but sees the special wires of a supply net, so every filler
# becomes a box of one ROUTED special wire of VSS. Grounded fill bounds the capacitance of
# floating fill from above.
if {$::env(FILL_SHAPES) ne ""} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        error "fill extract: no net VSS"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
    set counts {}
    set file [open $::env(FILL_SHAPES)]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
            error "fill extract: cannot read '$line'"
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "fill extract: $name is no routing layer"
        }
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
        dict incr counts $name
    }
    close $file
    if {![dict size $counts]} {
        error "fill extract: no shape in $::env(FILL_SHAPES)"
    }
    dict for {name count} $counts {
        puts "fill extract: $name $count boxes on VSS"
    }
}

# parasitics
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(FILL_RC_RULES)
write_spef $::env(FILL_OUT)
