if {![info exists sdc_mode] || $sdc_mode ni {func shift capture}} {
    error "vtu.sdc: set sdc_mode to func, shift or capture before sourcing it"
}

# clocks
if {$sdc_mode eq "func"} {
    set core_period 8.0
    set ahb_period 10.0
} else {
    set core_period 40.0
    set ahb_period 40.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
if {$sdc_mode eq "func"} {
    # scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # reset synchronizers are in use in functional operation
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
    # scan shift: scan flops take scan_in and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # scan shift: the reset synchronizers pass the reset pins through
    set_case_analysis 1 [get_ports scan_mode]
    # The tester holds both resets inactive while the chains shift. With the synchronizers
    # bypassed, a reset pin would otherwise reach the bus outputs through the AHB state.
    set_case_analysis 1 [get_ports {core_rst_n hresetn}]
} else {
    # stuck-at capture: the reset synchronizers pass the reset pins through
    set_case_analysis 1 [get_ports scan_mode]
    # scan_en is left free, so that shift paths, capture paths through the clock gates as
    # their enables set them, and scan_en itself to every scan select and test enable are
    # all timed
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ahb_edge [at_mean_arrival hclk]

# key inputs and action outputs
set keys [get_ports {ig_key_* eg_key_*}]
set actions [get_ports {ig_act_* eg_act_*}]
if {$sdc_mode eq "func"} {
    set_input_delay {*}$core_edge -max 3.2 $keys
    set_output_delay {*}$core_edge -max 3.6 $actions
} else {
    set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $keys
    set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $actions
}
set_input_delay {*}$core_edge -min 0.0 $keys
set_output_delay {*}$core_edge -min 0.0 $actions

# ahb-lite slave
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
if {$sdc_mode eq "func"} {
    set bus_budget 5.0
} else {
    set bus_budget [expr {0.25 * $ahb_period}]
}
set_input_delay {*}$ahb_edge -max $bus_budget $bus_inputs
set_input_delay {*}$ahb_edge -min 0.0 $bus_inputs
set_output_delay {*}$ahb_edge -max $bus_budget $bus_outputs
set_output_delay {*}$ahb_edge -min 0.0 $bus_outputs

# scan ports, chain 15 on hclk and the rest on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set core_scan_inputs [get_ports [concat $core_scan_in scan_en scan_mode]]
set core_scan_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

set_input_delay {*}$ahb_edge -max [expr {0.25 * $ahb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_edge -max [expr {0.25 * $ahb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_edge -min 0.0 [get_ports {scan_out[15]}]

# resets
# Every bound below is at most 8.0 ns and ignores clock latency, with hold cut on the same
# paths, so that a crossing is held to a delay and never to the phase of two unrelated clocks.
set crossing_ns 8.0

if {$sdc_mode eq "capture"} {
    # With the synchronizers bypassed, the tester drives both reset pins as inputs of its
    # own cycle, so they are timed to every register they reach, recovery and removal
    # included. Like scan_en they reach both domains, and like scan_en they count from
    # core_clk: its registers take the clock later than those of hclk, so a change that
    # is safe for them is safe for the hclk registers too.
    set reset_pins [get_ports {core_rst_n hresetn}]
    set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $reset_pins
    set_input_delay {*}$core_edge -min 0.0 $reset_pins
} else {
    # core_rst_n is asynchronous to both clocks, so every path from it is bounded
    set_max_delay $crossing_ns -ignore_clock_latency -from [get_ports core_rst_n]
    # no clock edge to hold against on an asynchronous reset pin
    set_false_path -hold -from [get_ports core_rst_n]
}

if {$sdc_mode eq "func"} {
    # hresetn is released on an hclk edge, so it is timed as an AHB input inside its own domain
    set_input_delay {*}$ahb_edge -max 5.0 [get_ports hresetn]
    set_input_delay {*}$ahb_edge -min 0.0 [get_ports hresetn]

    set ahb_reset_in_core [get_cells {u_ahb_rst_core_rst.stage* u_both_rst_core.stage*}]
    # hresetn enters the core_clk reset synchronizers asynchronously
    set_max_delay $crossing_ns -ignore_clock_latency -from [get_ports hresetn] -to $ahb_reset_in_core
    # hclk and core_clk edges are unrelated, so hold means nothing on these paths
    set_false_path -hold -from [get_ports hresetn] -to $ahb_reset_in_core
}

# command queue, hclk to core_clk
set cmd_entries [get_cells u_cmd_fifo.g_entry*.data_q*]
# an entry is read through the mux only after the write pointer that covers it has crossed
set_max_delay $crossing_ns -ignore_clock_latency -from $cmd_entries -to [get_clocks core_clk]
# entries are stable while they are read, so hold means nothing here
set_false_path -hold -from $cmd_entries -to [get_clocks core_clk]

set cmd_write_pointer [get_cells u_cmd_fifo.wptr_q*]
set cmd_write_sync [get_cells u_cmd_fifo.u_wptr_sync.stage1_q*]
# gray write pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay $crossing_ns -ignore_clock_latency -from $cmd_write_pointer -to $cmd_write_sync
# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from $cmd_write_pointer -to $cmd_write_sync

set cmd_read_pointer [get_cells u_cmd_fifo.rptr_q*]
set cmd_read_sync [get_cells u_cmd_fifo.u_rptr_sync.stage1_q*]
# gray read pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay $crossing_ns -ignore_clock_latency -from $cmd_read_pointer -to $cmd_read_sync
# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from $cmd_read_pointer -to $cmd_read_sync

# response queue, core_clk to hclk
set rsp_entries [get_cells u_rsp_fifo.g_entry*.data_q*]
# an entry is read through the mux only after the write pointer that covers it has crossed
set_max_delay $crossing_ns -ignore_clock_latency -from $rsp_entries -to [get_clocks hclk]
# entries are stable while they are read, so hold means nothing here
set_false_path -hold -from $rsp_entries -to [get_clocks hclk]

set rsp_write_pointer [get_cells u_rsp_fifo.wptr_q*]
set rsp_write_sync [get_cells u_rsp_fifo.u_wptr_sync.stage1_q*]
# gray write pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay $crossing_ns -ignore_clock_latency -from $rsp_write_pointer -to $rsp_write_sync
# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from $rsp_write_pointer -to $rsp_write_sync

set rsp_read_pointer [get_cells u_rsp_fifo.rptr_q*]
set rsp_read_sync [get_cells u_rsp_fifo.u_rptr_sync.stage1_q*]
# gray read pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay $crossing_ns -ignore_clock_latency -from $rsp_read_pointer -to $rsp_read_sync
# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from $rsp_read_pointer -to $rsp_read_sync
