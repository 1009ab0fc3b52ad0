module vtu_cutwalk (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         valid_s2,
  input  logic         valid_s3,
  input  logic         valid_s4,
  input  logic         valid_s5,
  input  logic [151:0] key_s2,
  input  logic [151:0] key_s3,
  input  logic [151:0] key_s5,

  input  logic         root_write,
  input  logic [21:0]  root_wdata,
  output logic [21:0]  root_rdata,
  input  logic         l2_write,
  input  logic [5:0]   l2_index,
  input  logic [36:0]  l2_wdata,
  output logic [36:0]  l2_rdata,

  input  logic         l3_access,
  input  logic         l3_write,
  input  logic [8:0]   l3_index,
  input  logic [63:0]  l3_wdata,
  output logic [63:0]  l3_rdata,

  output logic         bucket_read,
  output logic [8:0]   bucket_addr,
  output logic         has_bucket_s6,
  output logic [3:0]   profile_s6
);

  // The carry out of the low six bits selects an increment of the base's top bits
  // computed beside it, to keep the late cut off a nine-bit carry chain.
  function automatic logic [8:0] add_cut(input logic [8:0] base, input logic [5:0] cut);
    logic [6:0] low;
    logic [2:0] high;
    low = {1'b0, base[5:0]} + {1'b0, cut};
    high = low[6] ? base[8:6] + 3'd1 : base[8:6];
    return {high, low[5:0]};
  endfunction

  logic        root_clk;
  logic [21:0] root;
  logic [36:0] l2_nodes [64];
  logic [36:0] l2_data;

  logic [5:0]  root_field0;
  logic [5:0]  root_cut;
  logic [36:0] l2_node;
  logic        s3_clk;
  logic [36:0] node_s3;

  logic [5:0]  node_field0;
  logic [5:0]  node_cut;
  logic        l3_lookup;
  logic        l3_men;
  logic        l3_wen;
  logic        l3_ren;
  logic [8:0]  l3_addr;
  logic [63:0] l3_dout;
  logic        l3_read_s4;
  logic        s4_clk;
  logic        l2_valid_s4;
  logic        l2_leaf_s4;
  logic [8:0]  l2_bucket_s4;
  logic [3:0]  l2_profile_s4;

  logic        capture_clk;
  logic [63:0] l3_word;
  logic        s5_clk;
  logic        l2_valid_s5;
  logic        l2_leaf_s5;
  logic [8:0]  l2_bucket_s5;
  logic [3:0]  l2_profile_s5;

  logic [5:0]  word_field0;
  logic [5:0]  word_cut;
  logic        word_is_node;
  logic [10:0] word_selector0;
  logic [10:0] word_selector1;
  logic [8:0]  bucket_base;
  logic        has_bucket;
  logic        s6_clk;

  // root node
  vtu_clkgate u_root_gate (
    .clk     (clk),
    .en      (root_write || !srst_n),
    .test_en (scan_en),
    .gclk    (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!srst_n) begin
      root <= '0;
    end else begin
      root <= root_wdata;
    end
  end

  assign root_rdata = root;

  // level-2 nodes, one gate per row
  // Rows clear through the shared write data, since every row gate is open in reset.
  assign l2_data = srst_n ? l2_wdata : '0;

  for (genvar row = 0; row < 64; row++) begin : g_l2
    logic        row_clk;
    logic [36:0] node;

    vtu_clkgate u_gate (
      .clk     (clk),
      .en      ((l2_write && l2_index == 6'(row)) || !srst_n),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      node <= l2_data;
    end

    assign l2_nodes[row] = node;
  end

  assign l2_rdata = l2_nodes[l2_index];

  // S3 root cut and level-2 read
  vtu_cutfield u_root_field0 (
    .key      (key_s2),
    .selector (root[10:0]),
    .prefix   (6'd0),
    .cut      (root_field0)
  );

  vtu_cutfield u_root_field1 (
    .key      (key_s2),
    .selector (root[21:11]),
    .prefix   (root_field0),
    .cut      (root_cut)
  );

  vtu_clkgate u_s3_gate (
    .clk     (clk),
    .en      (valid_s2 || !srst_n),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  assign l2_node = l2_nodes[root_cut];

  always_ff @(posedge s3_clk) begin
    if (!srst_n) begin
      node_s3[36] <= 1'b0;
      node_s3[0] <= 1'b0;
    end else begin
      node_s3[36] <= l2_node[36];
      node_s3[0] <= l2_node[0];
    end
  end

  always_ff @(posedge s3_clk) begin
    node_s3[35:1] <= l2_node[35:1];
  end

  // S4 level-2 cut and level-3 address
  vtu_cutfield u_node_field0 (
    .key      (key_s3),
    .selector (node_s3[11:1]),
    .prefix   (6'd0),
    .cut      (node_field0)
  );

  vtu_cutfield u_node_field1 (
    .key      (key_s3),
    .selector (node_s3[22:12]),
    .prefix   (node_field0),
    .cut      (node_cut)
  );

  assign l3_lookup = valid_s3 && node_s3[36] && !node_s3[0];
  assign l3_men = l3_lookup || l3_access;
  assign l3_wen = l3_access && l3_write;
  assign l3_ren = l3_lookup || (l3_access && !l3_write);
  assign l3_addr = l3_access ? l3_index : add_cut(node_s3[31:23], node_cut);

  vtu_sram512x64 u_l3_ram (
    .clk  (clk),
    .men  (l3_men),
    .wen  (l3_wen),
    .ren  (l3_ren),
    .addr (l3_addr),
    .din  (l3_wdata),
    .dout (l3_dout)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      l3_read_s4 <= 1'b0;
    end else begin
      l3_read_s4 <= l3_ren;
    end
  end

  vtu_clkgate u_s4_gate (
    .clk     (clk),
    .en      (valid_s3 || !srst_n),
    .test_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    if (!srst_n) begin
      l2_valid_s4 <= 1'b0;
      l2_leaf_s4 <= 1'b0;
    end else begin
      l2_valid_s4 <= node_s3[36];
      l2_leaf_s4 <= node_s3[0];
    end
  end

  always_ff @(posedge s4_clk) begin
    l2_bucket_s4 <= node_s3[31:23];
    l2_profile_s4 <= node_s3[35:32];
  end

  // S5 level-3 read
  vtu_clkgate u_capture_gate (
    .clk     (clk),
    .en      (l3_read_s4),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    l3_word <= l3_dout;
  end

  assign l3_rdata = l3_word;

  vtu_clkgate u_s5_gate (
    .clk     (clk),
    .en      (valid_s4 || !srst_n),
    .test_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    if (!srst_n) begin
      l2_valid_s5 <= 1'b0;
      l2_leaf_s5 <= 1'b0;
    end else begin
      l2_valid_s5 <= l2_valid_s4;
      l2_leaf_s5 <= l2_leaf_s4;
    end
  end

  always_ff @(posedge s5_clk) begin
    l2_bucket_s5 <= l2_bucket_s4;
    l2_profile_s5 <= l2_profile_s4;
  end

  // S6 node or leaf decode, third cut
  // a leaf at either level adds no cut to its bucket field
  assign word_is_node = !l2_leaf_s5 && !l3_word[0];
  assign word_selector0 = {l3_word[11:9] & {3{word_is_node}}, l3_word[8:1]};
  assign word_selector1 = {l3_word[22:20] & {3{word_is_node}}, l3_word[19:12]};

  vtu_cutfield u_word_field0 (
    .key      (key_s5),
    .selector (word_selector0),
    .prefix   (6'd0),
    .cut      (word_field0)
  );

  vtu_cutfield u_word_field1 (
    .key      (key_s5),
    .selector (word_selector1),
    .prefix   (word_field0),
    .cut      (word_cut)
  );

  assign bucket_base = l2_leaf_s5 ? l2_bucket_s5 : l3_word[31:23];
  assign bucket_addr = add_cut(bucket_base, word_cut);
  assign has_bucket = l2_valid_s5 && (l2_leaf_s5 || l3_word[36]);
  assign bucket_read = valid_s5 && has_bucket;

  vtu_clkgate u_s6_gate (
    .clk     (clk),
    .en      (valid_s5 || !srst_n),
    .test_en (scan_en),
    .gclk    (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    if (!srst_n) begin
      has_bucket_s6 <= 1'b0;
    end else begin
      has_bucket_s6 <= has_bucket;
    end
  end

  always_ff @(posedge s6_clk) begin
    profile_s6 <= l2_leaf_s5 ? l2_profile_s5 : l3_word[35:32];
  end

endmodule
