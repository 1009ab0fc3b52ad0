  reg       started = 1'b0;
  reg       core_clk_q = 1'b0;
  reg       hclk_q = 1'b0;
  reg       core_rst_n_q = 1'b0;
  reg       hresetn_q = 1'b0;
  reg [5:0] core_low = 6'd0;
  reg [5:0] ahb_low = 6'd0;
  reg [1:0] core_per_hclk = 2'd0;
  reg       core_since_hclk = 1'b0;

  wire core_edge = core_clk && !core_clk_q;
  wire hclk_edge = hclk && !hclk_q;

  // edges seen while each reset is low
  always @($global_clock) begin
    started      <= 1'b1;
    core_clk_q   <= core_clk;
    hclk_q       <= hclk;
    core_rst_n_q <= core_rst_n;
    hresetn_q    <= hresetn;

    if (core_rst_n)
      core_low <= 6'd0;
    else if (core_edge && core_low != 6'd32)
      core_low <= core_low + 6'd1;

    if (hresetn)
      ahb_low <= 6'd0;
    else if (hclk_edge && ahb_low != 6'd32)
      ahb_low <= ahb_low + 6'd1;

    if (hclk_edge)
      core_per_hclk <= core_edge;
    else if (core_edge)
      core_per_hclk <= core_per_hclk + 2'd1;

    // a core_clk edge at an hclk edge counts for one hclk cycle only
    if (hclk_edge)
      core_since_hclk <= core_edge && core_since_hclk;
    else if (core_edge)
      core_since_hclk <= 1'b1;
  end

  always @* begin
    // both resets low from the start
    if (!started)
      assume (!core_rst_n && !hresetn);

`ifndef NO_RESET_LENGTH
    // each reset low for at least 32 cycles of its own clock
    if (started && core_rst_n && !core_rst_n_q)
      assume (core_low == 6'd32);
    if (started && hresetn && !hresetn_q)
      assume (ahb_low == 6'd32);
`endif

    // resets move away from the clock edges, and never in opposite directions at once
    if (started && core_rst_n != core_rst_n_q)
      assume (!core_edge && !hclk_edge);
    if (started && hresetn != hresetn_q)
      assume (!core_edge && !hclk_edge);
    if (started)
      assume (!(core_rst_n && !core_rst_n_q && !hresetn && hresetn_q)
           && !(!core_rst_n && core_rst_n_q && hresetn && !hresetn_q));

    // 8.0 ns against 10.0 ns: one or two core_clk edges between two hclk edges
    if (started && hclk_edge)
      assume (core_since_hclk || core_edge);
    if (started && core_edge && !hclk_edge)
      assume (core_per_hclk != 2'd2);
  end
