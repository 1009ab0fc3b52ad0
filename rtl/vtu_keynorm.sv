module vtu_keynorm (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         key_valid,
  input  logic [4:0]   key_port,
  input  logic [47:0]  key_da,
  input  logic [47:0]  key_sa,
  input  logic [31:0]  key_outer,
  input  logic [31:0]  key_inner,
  input  logic [15:0]  key_etype,
  input  logic         valid_s1,

  input  logic         tpid_write,
  input  logic [1:0]   tpid_index,
  input  logic [16:0]  tpid_wdata,
  output logic [16:0]  tpid_rdata,

  output logic [151:0] key_walk_s2,
  output logic [151:0] key_spill_s2,
  output logic [151:0] key_byte_s2
);

  logic         s1_clk;
  logic [4:0]   port_s1;
  logic [47:0]  da_s1;
  logic [47:0]  sa_s1;
  logic [31:0]  outer_s1;
  logic [31:0]  inner_s1;
  logic [15:0]  etype_s1;

  logic [16:0]  tpids [4];
  logic [16:0]  tpid_data;
  logic         outer_match;
  logic         inner_match;
  logic         outer_tagged;
  logic         inner_tagged;
  logic         priority_tagged;
  logic [15:0]  outer_tci;
  logic [15:0]  inner_tci;
  logic [15:0]  ethertype;
  logic [151:0] key;
  logic         walk_clk;
  logic         spill_clk;
  logic         byte_clk;

  // S1 parser fields
  vtu_clkgate u_s1_gate (
    .clk     (clk),
    .en      (key_valid || !srst_n),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    port_s1 <= key_port;
    da_s1 <= key_da;
    sa_s1 <= key_sa;
    outer_s1 <= key_outer;
    inner_s1 <= key_inner;
    etype_s1 <= key_etype;
  end

  // TPID registers, one gate per row, cleared through the write data in reset
  assign tpid_data = srst_n ? tpid_wdata : '0;

  for (genvar row = 0; row < 4; row++) begin : g_tpid
    logic        row_clk;
    logic [16:0] tpid;

    vtu_clkgate u_gate (
      .clk     (clk),
      .en      ((tpid_write && tpid_index == 2'(row)) || !srst_n),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      tpid <= tpid_data;
    end

    assign tpids[row] = tpid;
  end

  assign tpid_rdata = tpids[tpid_index];

  // S2 tag format and key assembly
  always_comb begin
    outer_match = 1'b0;
    inner_match = 1'b0;
    for (int row = 0; row < 4; row++) begin
      outer_match = outer_match || (tpids[row][16] && tpids[row][15:0] == outer_s1[31:16]);
      inner_match = inner_match || (tpids[row][16] && tpids[row][15:0] == inner_s1[31:16]);
    end
  end

  assign outer_tagged = outer_match;
  assign inner_tagged = outer_match && inner_match;
  assign priority_tagged = outer_tagged && outer_s1[11:0] == 12'd0;
  assign outer_tci = outer_tagged ? outer_s1[15:0] : 16'd0;
  assign inner_tci = inner_tagged ? inner_s1[15:0] : 16'd0;

  always_comb begin
    if (inner_tagged) begin
      ethertype = etype_s1;
    end else if (outer_tagged) begin
      ethertype = inner_s1[31:16];
    end else begin
      ethertype = outer_s1[31:16];
    end
  end

  assign key = {sa_s1, da_s1, ethertype, inner_tci, outer_tci, priority_tagged, inner_tagged, outer_tagged, port_s1};

  // three copies of the key, one per reader group
  vtu_clkgate u_walk_gate (
    .clk     (clk),
    .en      (valid_s1 || !srst_n),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  vtu_clkgate u_spill_gate (
    .clk     (clk),
    .en      (valid_s1 || !srst_n),
    .test_en (scan_en),
    .gclk    (spill_clk)
  );

  vtu_clkgate u_byte_gate (
    .clk     (clk),
    .en      (valid_s1 || !srst_n),
    .test_en (scan_en),
    .gclk    (byte_clk)
  );

  always_ff @(posedge walk_clk) begin
    key_walk_s2 <= key;
  end

  always_ff @(posedge spill_clk) begin
    key_spill_s2 <= key;
  end

  always_ff @(posedge byte_clk) begin
    key_byte_s2 <= key;
  end

endmodule
