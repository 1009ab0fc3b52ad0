# Made by make views from commit df0ffdae2ece, in mode shift.
# These are the clocks, case analysis, port budgets and exceptions of constraints/vtu_shift.sdc,
# as constraints/vtu.sdc sets them in that mode, with each reason given there.
# The chip sets drivers, loads, derates and clock propagation itself, so those lines are left
# out. The block's own budgets count from the mean clock arrival at its registers. Here they
# count from the clock at the block's pin, and the Liberty views hold the insertion delay
# between the two (max_clock_tree_path, min_clock_tree_path).

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# scan shift: scan flops take scan_in and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# scan shift: the reset synchronizers pass the reset pins through
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift. With the synchronizers
# bypassed, a reset pin would otherwise reach the bus outputs through the AHB state.
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

# key inputs and action outputs
set_input_delay -clock core_clk -max 10.0 [get_ports {ig_key_* eg_key_*}]
set_output_delay -clock core_clk -max 10.0 [get_ports {ig_act_* eg_act_*}]
set_input_delay -clock core_clk -min 0.0 [get_ports {ig_key_* eg_key_*}]
set_output_delay -clock core_clk -min 0.0 [get_ports {ig_act_* eg_act_*}]

# ahb-lite slave
set_input_delay -clock hclk -max 10.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay -clock hclk -min 0.0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay -clock hclk -max 10.0 [get_ports {hreadyout hresp hrdata*}]
set_output_delay -clock hclk -min 0.0 [get_ports {hreadyout hresp hrdata*}]

# scan ports, chain 15 on hclk and the rest on core_clk
set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en scan_mode}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_en scan_mode}]
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock hclk -max 10.0 [get_ports {scan_in[15]}]
set_input_delay -clock hclk -min 0.0 [get_ports {scan_in[15]}]
set_output_delay -clock hclk -max 10.0 [get_ports {scan_out[15]}]
set_output_delay -clock hclk -min 0.0 [get_ports {scan_out[15]}]

# core_rst_n is asynchronous to both clocks, so every path from it is bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports core_rst_n]

# no clock edge to hold against on an asynchronous reset pin
set_false_path -hold -from [get_ports core_rst_n]

# an entry is read through the mux only after the write pointer that covers it has crossed
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cmd_fifo.g_entry*.data_q*] -to [get_clocks core_clk]

# entries are stable while they are read, so hold means nothing here
set_false_path -hold -from [get_cells u_cmd_fifo.g_entry*.data_q*] -to [get_clocks core_clk]

# gray write pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cmd_fifo.wptr_q*] -to [get_cells u_cmd_fifo.u_wptr_sync.stage1_q*]

# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from [get_cells u_cmd_fifo.wptr_q*] -to [get_cells u_cmd_fifo.u_wptr_sync.stage1_q*]

# gray read pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_cmd_fifo.rptr_q*] -to [get_cells u_cmd_fifo.u_rptr_sync.stage1_q*]

# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from [get_cells u_cmd_fifo.rptr_q*] -to [get_cells u_cmd_fifo.u_rptr_sync.stage1_q*]

# an entry is read through the mux only after the write pointer that covers it has crossed
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_rsp_fifo.g_entry*.data_q*] -to [get_clocks hclk]

# entries are stable while they are read, so hold means nothing here
set_false_path -hold -from [get_cells u_rsp_fifo.g_entry*.data_q*] -to [get_clocks hclk]

# gray write pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_rsp_fifo.wptr_q*] -to [get_cells u_rsp_fifo.u_wptr_sync.stage1_q*]

# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from [get_cells u_rsp_fifo.wptr_q*] -to [get_cells u_rsp_fifo.u_wptr_sync.stage1_q*]

# gray read pointer, one bit moves at a time, into its two-flop synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_rsp_fifo.rptr_q*] -to [get_cells u_rsp_fifo.u_rptr_sync.stage1_q*]

# the synchronizer's first stage may go metastable, so hold means nothing here
set_false_path -hold -from [get_cells u_rsp_fifo.rptr_q*] -to [get_cells u_rsp_fifo.u_rptr_sync.stage1_q*]
