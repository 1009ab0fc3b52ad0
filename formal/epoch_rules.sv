module epoch_rules (
  input core_clk,
  input hclk,
  input core_rst_n,
  input hresetn
);

  localparam [2:0] READ_WAIT = 3'd6;

  wire [2:0]  phase;
  wire        response_valid;
  wire [32:0] response;
  wire        epoch;
  wire [2:0]  start_count;
  wire        bus_reset_synced_n;
  wire        release_first;
  wire        release_second;
  wire        command_valid;
  wire [47:0] command;
  wire [2:0]  command_write_pointer;
  wire [2:0]  command_read_pointer;
  wire [2:0]  command_write_seen_1;
  wire [2:0]  command_write_seen_2;
  wire [2:0]  command_read_seen_1;
  wire [2:0]  command_read_seen_2;
  wire [47:0] command_entry [4];
  wire [2:0]  response_write_pointer;
  wire [2:0]  response_read_pointer;
  wire [2:0]  response_write_seen_1;
  wire [2:0]  response_write_seen_2;
  wire [2:0]  response_read_seen_1;
  wire [2:0]  response_read_seen_2;
  wire [32:0] response_entry [4];
  wire        hold_valid;
  wire [47:0] held_command;
  wire        egress_command_1;
  wire        egress_command_2;
  wire [46:0] egress_command_word_1;
  wire [46:0] egress_command_word_2;
  wire        ingress_pending;
  wire [10:1] ingress_token;
  wire        ingress_epoch;
  wire        ingress_response;
  wire        ingress_response_epoch;
  wire        egress_pending;
  wire [10:1] egress_token;
  wire        egress_epoch;
  wire        egress_response;
  wire        egress_response_epoch;
  wire        egress_response_1;
  wire        egress_response_2;
  wire [32:0] egress_response_word_1;
  wire [32:0] egress_response_word_2;

  vtu u_vtu (
    .core_clk                         (core_clk),
    .hclk                             (hclk),
    .core_rst_n                       (core_rst_n),
    .hresetn                          (hresetn),
    .scan_en                          (1'b0),
    .scan_mode                        (1'b0),
    .\u_ahb.phase_q                   (phase),
    .\u_ahb.rsp_valid_q               (response_valid),
    .\u_ahb.rsp_q                     (response),
    .\u_ahb.epoch_q                   (epoch),
    .\u_ahb.start_count_q             (start_count),
    .ahb_srst_n                       (bus_reset_synced_n),
    .\u_both_rst_ahb.stage1_q         (release_first),
    .\u_both_rst_ahb.stage2_q         (release_second),
    .\u_ahb.cmd_valid_q               (command_valid),
    .\u_ahb.cmd_q                     (command),
    .\u_cmd_fifo.wptr_q               (command_write_pointer),
    .\u_cmd_fifo.rptr_q               (command_read_pointer),
    .\u_cmd_fifo.u_wptr_sync.stage1_q (command_write_seen_1),
    .\u_cmd_fifo.u_wptr_sync.stage2_q (command_write_seen_2),
    .\u_cmd_fifo.u_rptr_sync.stage1_q (command_read_seen_1),
    .\u_cmd_fifo.u_rptr_sync.stage2_q (command_read_seen_2),
    .\u_cmd_fifo.g_entry[0].data_q    (command_entry[0]),
    .\u_cmd_fifo.g_entry[1].data_q    (command_entry[1]),
    .\u_cmd_fifo.g_entry[2].data_q    (command_entry[2]),
    .\u_cmd_fifo.g_entry[3].data_q    (command_entry[3]),
    .\u_rsp_fifo.wptr_q               (response_write_pointer),
    .\u_rsp_fifo.rptr_q               (response_read_pointer),
    .\u_rsp_fifo.u_wptr_sync.stage1_q (response_write_seen_1),
    .\u_rsp_fifo.u_wptr_sync.stage2_q (response_write_seen_2),
    .\u_rsp_fifo.u_rptr_sync.stage1_q (response_read_seen_1),
    .\u_rsp_fifo.u_rptr_sync.stage2_q (response_read_seen_2),
    .\u_rsp_fifo.g_entry[0].data_q    (response_entry[0]),
    .\u_rsp_fifo.g_entry[1].data_q    (response_entry[1]),
    .\u_rsp_fifo.g_entry[2].data_q    (response_entry[2]),
    .\u_rsp_fifo.g_entry[3].data_q    (response_entry[3]),
    .hold_valid_q                     (hold_valid),
    .hold_q                           (held_command),
    .eg_cmd1_valid_q                  (egress_command_1),
    .eg_cmd2_valid_q                  (egress_command_2),
    .eg_cmd1_q                        (egress_command_word_1),
    .eg_cmd2_q                        (egress_command_word_2),
    .\u_ig.u_tcmd.pending             (ingress_pending),
    .\u_ig.u_tcmd.token               (ingress_token),
    .\u_ig.u_tcmd.epoch               (ingress_epoch),
    .\u_ig.u_tcmd.rsp_valid           (ingress_response),
    .\u_ig.u_tcmd.rsp_epoch           (ingress_response_epoch),
    .\u_eg.u_tcmd.pending             (egress_pending),
    .\u_eg.u_tcmd.token               (egress_token),
    .\u_eg.u_tcmd.epoch               (egress_epoch),
    .\u_eg.u_tcmd.rsp_valid           (egress_response),
    .\u_eg.u_tcmd.rsp_epoch           (egress_response_epoch),
    .eg_rsp1_valid_q                  (egress_response_1),
    .eg_rsp2_valid_q                  (egress_response_2),
    .eg_rsp1_q                        (egress_response_word_1),
    .eg_rsp2_q                        (egress_response_word_2)
  );

`include "rules.svh"

  // core_clk edges while the bus reset is low
  reg [5:0] core_low_in_bus_reset = 6'd0;

  always @($global_clock)
    if (hresetn)
      core_low_in_bus_reset <= 6'd0;
    else if (core_edge && core_low_in_bus_reset != 6'd32)
      core_low_in_bus_reset <= core_low_in_bus_reset + 6'd1;

  // one or two core_clk edges in each hclk cycle of the bus reset
`ifndef SPOILED
  wire core_keeps_up = hresetn
                    || core_low_in_bus_reset + 6'd1 >= ahb_low
                    && {1'b0, core_low_in_bus_reset} <= {ahb_low, 1'b0} + 7'd2;
`else
  wire core_keeps_up = hresetn || core_low_in_bus_reset >= ahb_low;
`endif

  // the command path is empty on the core side 20 core_clk edges into the bus reset
  wire core_empty = !command_valid
                 && command_write_pointer == command_read_pointer
                 && command_write_seen_1 == command_write_pointer
                 && command_write_seen_2 == command_write_pointer
                 && !hold_valid && !egress_command_1 && !egress_command_2
                 && !ingress_pending && ingress_token == 10'd0 && !ingress_response
                 && !egress_pending && egress_token == 10'd0 && !egress_response
                 && !egress_response_1 && !egress_response_2;

`ifndef SPOILED
  wire drained = hresetn || core_low_in_bus_reset < 6'd20 || core_empty;
`else
  wire drained = hresetn || core_low_in_bus_reset < 6'd12 || core_empty;
`endif

  // and on both sides when hresetn rises
  wire empty = core_empty
            && response_write_pointer == response_read_pointer
            && response_write_seen_1 == response_write_pointer
            && response_write_seen_2 == response_write_pointer
            && !response_valid;

`ifndef SPOILED
  wire flushed = !(started && hresetn && !hresetn_q) || empty;
`else
  wire flushed = hresetn || ahb_low < 6'd8 || empty;
`endif

  // queue pointers in binary, and the distance between two in queue order
  function automatic [2:0] binary(input [2:0] gray);
    binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic [3:0] distance(input [2:0] from, input [2:0] to);
    distance = {1'b0, binary(to) - binary(from)};
  endfunction

  function automatic held(input [2:0] read, input [2:0] write, input [1:0] entry);
    reg [2:0] first;
    begin
      first = binary(read);
      held = {2'd0, entry - first[1:0]} < distance(read, write);
    end
  endfunction

  // Each synchronized pointer trails the one it copies, and the writer stays at most four
  // entries ahead of its copy of the reader, so the entries from reader to writer are the queue.
  wire command_order = distance(command_read_seen_2, command_read_seen_1)
                     + distance(command_read_seen_1, command_read_pointer)
                     + distance(command_read_pointer, command_write_seen_2)
                     + distance(command_write_seen_2, command_write_seen_1)
                     + distance(command_write_seen_1, command_write_pointer) <= 4'd4;
  wire response_order = distance(response_read_seen_2, response_read_seen_1)
                      + distance(response_read_seen_1, response_read_pointer)
                      + distance(response_read_pointer, response_write_seen_2)
                      + distance(response_write_seen_2, response_write_seen_1)
                      + distance(response_write_seen_1, response_write_pointer) <= 4'd4;

  reg     queued_current;
  integer entry;

  always @* begin
    queued_current = 1'b1;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (held(command_read_pointer, command_write_pointer, entry[1:0]) && command_entry[entry][47] != epoch)
        queued_current = 1'b0;
      if (held(response_read_pointer, response_write_pointer, entry[1:0]) && response_entry[entry][32] != epoch)
        queued_current = 1'b0;
    end
  end

  // every command and response on its way carries the epoch of the slave
  wire current = queued_current
              && (!command_valid || command[47] == epoch)
              && (!hold_valid || held_command[47] == epoch)
              && (!egress_command_1 || egress_command_word_1[46] == epoch)
              && (!egress_command_2 || egress_command_word_2[46] == epoch)
              && (!ingress_pending && ingress_token == 10'd0 || ingress_epoch == epoch)
              && (!ingress_response || ingress_response_epoch == epoch)
              && (!egress_pending && egress_token == 10'd0 || egress_epoch == epoch)
              && (!egress_response || egress_response_epoch == epoch)
              && (!egress_response_1 || egress_response_word_1[32] == epoch)
              && (!egress_response_2 || egress_response_word_2[32] == epoch)
              && (!response_valid || response[32] == epoch);

  // from the rise of hresetn the path stays empty until the epoch toggles, then stays current
  wire toggled = bus_reset_synced_n && start_count != 3'd0;
  wire consistent = command_order && response_order
                 && (!hresetn || (toggled ? current : empty))
                 && (phase != READ_WAIT || hresetn && bus_reset_synced_n && start_count == 3'd7);

  // a response that the slave sees while a read waits carries the current epoch
  wire epoch_kept = phase != READ_WAIT || !response_valid || response[32] == epoch;

  // between the two hclk edges that release the combined reset no queue pointer or command moves
  wire released = !release_first || release_second
               || (!command_valid && command_read_pointer == 3'd0 && response_write_pointer == 3'd0);

  always @* begin
`ifdef RATIO
    assert (core_keeps_up);
`endif
`ifdef DRAIN
    assume (core_keeps_up);
    assert (drained);
`endif
`ifdef FLUSH
    assume (core_keeps_up && drained);
    assert (flushed);
`endif
`ifdef CONSISTENT
    assume (flushed);
    assert (consistent && epoch_kept);
`endif
`ifdef EPOCH
    assert (epoch_kept);
`endif
`ifdef RELEASE
    assert (released);
`endif
  end

endmodule
