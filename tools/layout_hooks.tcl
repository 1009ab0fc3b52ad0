# commands of the router's own, behind plain procedures for the layout scripts

# wire estimates that foretell extraction from the given rules
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# a routing layer range held on each of the given nets
proc hold_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
