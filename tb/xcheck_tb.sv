`timescale 1ns / 1ps

module xcheck_tb;

  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 1;
  logic hresetn = 1;
  logic key_valid = 0;
  logic [180:0] key_data = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [63:0] ig_action;
  wire [63:0] eg_action;
  wire [15:0] scan_out;
  int errors;
  bit core_checked;
  bit ahb_checked;
  int core_edges;
  int hclk_edges;

  vtu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(16'h0000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'h0),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .ig_key_valid(key_valid),
    .ig_key_port(key_data[180:176]),
    .ig_key_da(key_data[175:128]),
    .ig_key_sa(key_data[127:80]),
    .ig_key_outer(key_data[79:48]),
    .ig_key_inner(key_data[47:16]),
    .ig_key_etype(key_data[15:0]),
    .ig_act_valid(ig_action[63]),
    .ig_act_hit(ig_action[62]),
    .ig_act_op(ig_action[61:60]),
    .ig_act_tpid(ig_action[59:44]),
    .ig_act_outer_tci(ig_action[43:28]),
    .ig_act_inner_tci(ig_action[27:12]),
    .ig_act_pcp(ig_action[11:9]),
    .ig_act_ptr(ig_action[8:0]),
    .eg_key_valid(key_valid),
    .eg_key_port(key_data[180:176]),
    .eg_key_da(key_data[175:128]),
    .eg_key_sa(key_data[127:80]),
    .eg_key_outer(key_data[79:48]),
    .eg_key_inner(key_data[47:16]),
    .eg_key_etype(key_data[15:0]),
    .eg_act_valid(eg_action[63]),
    .eg_act_hit(eg_action[62]),
    .eg_act_op(eg_action[61:60]),
    .eg_act_tpid(eg_action[59:44]),
    .eg_act_outer_tci(eg_action[43:28]),
    .eg_act_inner_tci(eg_action[27:12]),
    .eg_act_pcp(eg_action[11:9]),
    .eg_act_ptr(eg_action[8:0]),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  initial begin
    #2;
    forever begin
      core_clk = 1;
      #4.0;
      core_clk = 0;
      #4.0;
    end
  end

  initial begin
    #5.37;
    forever begin
      hclk = 1;
      #5.0;
      hclk = 0;
      #5.0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (t=%0.1f ns)", message, $realtime);
    $error("%s", message);
  endfunction

  task automatic check_core(string when);
    if ($isunknown(ig_action) || $isunknown(eg_action))
      fail($sformatf("action outputs unknown %s: ingress %h egress %h", when, ig_action, eg_action));
    else if (ig_action !== 64'h0 || eg_action !== 64'h0)
      fail($sformatf("action outputs not zero without a key %s: ingress %h egress %h", when, ig_action, eg_action));
  endtask

  task automatic check_ahb(string when);
    if ($isunknown({hreadyout, hresp, hrdata}))
      fail($sformatf("AHB outputs unknown %s: hreadyout %b hresp %b hrdata %h", when, hreadyout, hresp, hrdata));
  endtask

  // both edges of each clock are sampled, once the reset has acted.
  always @(core_clk) begin
    if (core_checked) check_core($sformatf("at core_clk %s edge %0d", core_clk ? "rising" : "falling", core_edges));
    if (core_clk) core_edges++;
  end

  always @(hclk) begin
    if (ahb_checked) check_ahb($sformatf("at hclk %s edge %0d", hclk ? "rising" : "falling", hclk_edges));
    if (hclk) hclk_edges++;
  end

  initial begin
    #1;
    core_rst_n = 0;
    hresetn = 0;
    #0.5;
    core_checked = 1;
    check_core("just after core_rst_n fell");
    repeat (2) @(posedge hclk);
    #0.1;
    ahb_checked = 1;
    repeat (33) @(posedge core_clk);
    #3.0;
    core_rst_n = 1;
    @(posedge hclk);
    #1.0;
    hresetn = 1;

    // no key offered, key inputs held at zero and then unknown
    repeat (200) @(posedge core_clk);
    key_data = 'x;
    repeat (200) @(posedge core_clk);
    #1.0;

    // a second reset with the key inputs unknown
    core_rst_n = 0;
    #0.5;
    check_core("just after the second core_rst_n fall");
    repeat (33) @(posedge core_clk);
    #3.0;
    core_rst_n = 1;
    repeat (100) @(posedge core_clk);
    if (scan_out !== 16'h0000) fail($sformatf("scan_out %h, tied low expected", scan_out));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $finish;
  end

endmodule
