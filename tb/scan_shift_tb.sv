`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam realtime PERIOD = 40.0;
  localparam int FLUSH_BITS = 64;
  localparam int MARKER_BITS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int ALONE_EXTRA = 64;
  localparam int MIN_COMPARED = 32;

  logic core_clk = 0;
  logic hclk = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire hreadyout;

  vtu dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(16'h0000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(),
    .hrdata(),
    .ig_key_valid(1'b0),
    .ig_key_port(5'h00),
    .ig_key_da(48'h0),
    .ig_key_sa(48'h0),
    .ig_key_outer(32'h0),
    .ig_key_inner(32'h0),
    .ig_key_etype(16'h0),
    .ig_act_valid(),
    .ig_act_hit(),
    .ig_act_op(),
    .ig_act_tpid(),
    .ig_act_outer_tci(),
    .ig_act_inner_tci(),
    .ig_act_pcp(),
    .ig_act_ptr(),
    .eg_key_valid(1'b0),
    .eg_key_port(5'h00),
    .eg_key_da(48'h0),
    .eg_key_sa(48'h0),
    .eg_key_outer(32'h0),
    .eg_key_inner(32'h0),
    .eg_key_etype(16'h0),
    .eg_act_valid(),
    .eg_act_hit(),
    .eg_act_op(),
    .eg_act_tpid(),
    .eg_act_outer_tci(),
    .eg_act_inner_tci(),
    .eg_act_pcp(),
    .eg_act_ptr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int joint_edges;
  int alone_edges [string];
  int edges [CHAINS];
  int shifts [CHAINS];
  bit sent [CHAINS][];
  logic received [CHAINS][];
  logic held [CHAINS];
  string moved [CHAINS];
  int failures;

  // 0011 runs, a marker with the chain number, then a pseudo-random tail
  function automatic void build_stream(int chain);
    logic [31:0] lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
    logic [MARKER_BITS-1:0] marker = {4'b1110, chain[3:0], 8'b0010_1101};
    sent[chain] = new[edges[chain]];
    for (int index = 0; index < edges[chain]; index++) begin
      if (index < FLUSH_BITS) begin
        sent[chain][index] = index[1];
      end else if (index < FLUSH_BITS + MARKER_BITS) begin
        sent[chain][index] = marker[FLUSH_BITS + MARKER_BITS - 1 - index];
      end else begin
        lfsr = {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h0040_0007 : 32'h0);
        sent[chain][index] = lfsr[0];
      end
    end
  endfunction

  // Each chain counts the edges of its own clock. A chain that sees no edge in a cycle must
  // hold its output. Inputs change a quarter period before the rising edge, and outputs are
  // sampled 15 ns after it.
  task automatic shift_cycle(bit core_pulse, bit hclk_pulse);
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][shifts[chain]];
    #(PERIOD / 4);
    core_clk = core_pulse;
    hclk = hclk_pulse;
    #(PERIOD * 3 / 8);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == "hclk" ? hclk_pulse : core_pulse) begin
        received[chain][shifts[chain]] = scan_out[chain];
        shifts[chain]++;
      end else if (scan_out[chain] !== held[chain] && moved[chain] == "") begin
        moved[chain] = core_pulse ? "core_clk" : "hclk";
      end
      held[chain] = scan_out[chain];
    end
    #(PERIOD / 8);
    core_clk = 0;
    hclk = 0;
  endtask

  function automatic int larger(int left, int right);
    return left > right ? left : right;
  endfunction

  // bits of the stream that a chain of the given length shows after edge index + 1
  function automatic int compare(int chain, int length, bit inverted);
    int compared = 0;
    for (int index = length - 1; index < edges[chain]; index++) begin
      if (received[chain][index] !== (sent[chain][index + 1 - length] ^ inverted)) return -1;
      compared++;
    end
    return compared;
  endfunction

  function automatic string diagnose(int chain);
    int length = CHAIN_LENGTH[chain];
    logic first;
    bit constant = 1;

    if (moved[chain] != "") begin
      return $sformatf("scan_out[%0d] changes while %s pulses alone", chain, moved[chain]);
    end

    for (int trial = 1; trial <= edges[chain]; trial++) begin
      if (compare(chain, trial, 0) >= MIN_COMPARED) begin
        return $sformatf("pattern out after %0d edges, list gives %0d", trial, length);
      end
      if (compare(chain, trial, 1) >= MIN_COMPARED) begin
        return $sformatf("pattern out inverted after %0d edges", trial);
      end
    end

    for (int index = length - 1; index < edges[chain]; index++) begin
      if ($isunknown(received[chain][index])) begin
        return $sformatf("X at scan_out[%0d] after edge %0d", chain, index + 1);
      end
    end

    first = received[chain][length - 1];
    for (int index = length; index < edges[chain]; index++) begin
      if (received[chain][index] !== first) constant = 0;
    end
    if (constant) return $sformatf("stuck at %0b after edge %0d", first, length);

    for (int index = length - 1; index < edges[chain]; index++) begin
      if (received[chain][index] !== sent[chain][index + 1 - length]) begin
        return $sformatf("pattern lost after edge %0d%s", index + 1,
                         index < joint_edges ? "" : $sformatf(", %s pulsing alone", CHAIN_CLOCK[chain]));
      end
    end
    return "no difference found";
  endfunction

  initial begin
    joint_edges = PATTERN_BITS;
    alone_edges["core_clk"] = ALONE_EXTRA;
    alone_edges["hclk"] = ALONE_EXTRA;
    foreach (CHAIN_LENGTH[chain]) begin
      joint_edges = larger(joint_edges, CHAIN_LENGTH[chain] + PATTERN_BITS);
      alone_edges[CHAIN_CLOCK[chain]] = larger(alone_edges[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain] + ALONE_EXTRA);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges[chain] = joint_edges + alone_edges[CHAIN_CLOCK[chain]];
      build_stream(chain);
      received[chain] = new[edges[chain]];
    end

    // Both clocks shift together first. Then each clock shifts alone, long enough to flush
    // its longest chain, so that a flop on the other clock stops its chain.
    for (int index = 0; index < joint_edges; index++) shift_cycle(1, 1);
    for (int index = 0; index < alone_edges["core_clk"]; index++) shift_cycle(1, 0);
    for (int index = 0; index < alone_edges["hclk"]; index++) shift_cycle(0, 1);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = compare(chain, CHAIN_LENGTH[chain], 0);
      if (compared >= MIN_COMPARED && moved[chain] == "") begin
        $display("pass chain %0d: %0d flops on %s, %0d bits out as sent, held while the other clock pulses",
                 chain, CHAIN_LENGTH[chain], CHAIN_CLOCK[chain], compared);
      end else begin
        $display("FAIL chain %0d: %s", chain, diagnose(chain));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d chains", failures);
      $error("%0d scan chains failed", failures);
    end
    $finish;
  end

endmodule
