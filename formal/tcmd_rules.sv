module tcmd_rules (
  input clk,
  input srst_n,
  input cmd_valid
);

  wire cmd_idle;

  miter u_miter (
    .in_clk       (clk),
    .in_srst_n    (srst_n),
    .in_scan_en   (1'b0),
    .in_cmd_valid (cmd_valid),
    .gold_cmd_idle (cmd_idle)
  );

  reg started = 1'b0;
  reg clk_q = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_q   <= clk;
  end

  always @* begin
    // the clock toggles at every step, and the reset is applied first
    assume (clk != clk_q);
    if (!started)
      assume (!srst_n);

    // the router hands a command only to an idle unit (ig_deliver holds ig_cmd_idle)
    if (cmd_valid)
      assume (cmd_idle);
  end

endmodule
