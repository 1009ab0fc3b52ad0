# worst setup slack by path group on the routed layout, mode func, one corner, with the
# parasitics that sign-off extracted
foreach name {GROUPS_DEF GROUPS_SPEF GROUPS_LIBS GROUPS_LEFS GROUPS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slack groups: $name is not set"
    }
}
foreach path [concat $::env(GROUPS_DEF) $::env(GROUPS_SPEF) $::env(GROUPS_LIBS) $::env(GROUPS_LEFS) $::env(GROUPS_SDC)] {
    if {![file readable $path]} {
        error "slack groups: cannot read $path"
    }
}

foreach lef $::env(GROUPS_LEFS) {
    read_lef $lef
}
foreach lib $::env(GROUPS_LIBS) {
    read_liberty $lib
}
read_def $::env(GROUPS_DEF)
read_spef $::env(GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)

# groups
set keys [get_ports {ig_key_* eg_key_*}]
set actions [get_ports {ig_act_* eg_act_*}]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set core_registers [all_registers -clock core_clk]
set bus_registers [all_registers -clock hclk]
group_path -name key_inputs -from $keys
group_path -name action_outputs -to $actions
group_path -name ahb_ports -from $bus_inputs
group_path -name ahb_ports -to $bus_outputs
group_path -name ahb_ports -from [get_ports hresetn] -to $bus_registers
group_path -name crossings -from $core_registers -to $bus_registers
group_path -name crossings -from $bus_registers -to $core_registers
group_path -name crossings -from [get_ports core_rst_n]
group_path -name crossings -from [get_ports hresetn] -to [get_cells {u_ahb_rst_core_rst.stage* u_both_rst_core.stage*}]
group_path -name core_clk -from $core_registers -to $core_registers
group_path -name hclk -from $bus_registers -to $bus_registers

set failed 0
puts [format "%-16s %10s  %s" group "slack (ns)" "worst path"]
foreach group {core_clk hclk crossings key_inputs action_outputs ahb_ports} {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL slack groups: no path in group $group"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-16s %10.3f  %s to %s" $group [get_property $path slack] $start $end]
}
if {$failed} {
    error "slack groups: a group holds no path"
}
