# Clock nets from the root through the last buffer level route on Metal4 and Metal5 only.
# The router takes the clock range for every clock net that reaches no register or macro
# clock pin, which is that part of the tree, so it must be set before the tree is built
# and again in every routing stage.
set clock_route_layers Metal4-Metal5

proc apply_clock_layers {} {
    set_routing_layers -clock $::clock_route_layers
    puts "clock layers: trunk nets on $::clock_route_layers"
}
