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
  wire        release_first;
  wire        release_second;
  wire        command_valid;
  wire [2:0]  command_read_pointer;
  wire [2:0]  response_write_pointer;

  vtu u_vtu (
    .core_clk                 (core_clk),
    .hclk                     (hclk),
    .core_rst_n               (core_rst_n),
    .hresetn                  (hresetn),
    .scan_en                  (1'b0),
    .scan_mode                (1'b0),
    .\u_ahb.phase_q           (phase),
    .\u_ahb.rsp_valid_q       (response_valid),
    .\u_ahb.rsp_q             (response),
    .\u_ahb.epoch_q           (epoch),
    .\u_both_rst_ahb.stage1_q (release_first),
    .\u_both_rst_ahb.stage2_q (release_second),
    .\u_ahb.cmd_valid_q       (command_valid),
    .\u_cmd_fifo.rptr_q       (command_read_pointer),
    .\u_rsp_fifo.wptr_q       (response_write_pointer)
  );

  vtu_env u_env (
    .core_clk   (core_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn)
  );

  // a response seen while a read waits always carries the current epoch
`ifdef EPOCH
  always @*
    assert (phase != READ_WAIT || !response_valid || response[32] == epoch);
`endif

  // between the two hclk edges that release the combined reset, no queue pointer or command
  // can move
`ifdef RELEASE
  always @*
    assert (!release_first || release_second
         || (!command_valid && command_read_pointer == 3'd0 && response_write_pointer == 3'd0));
`endif

endmodule
