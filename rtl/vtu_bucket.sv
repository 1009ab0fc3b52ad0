module vtu_bucket (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             scan_en,

  input  logic             valid_s6,
  input  logic             valid_s7,
  input  logic             bucket_read,
  input  logic [8:0]       bucket_addr,
  input  logic             has_bucket_s6,
  input  logic [3:0]       profile_s6,
  input  logic [151:0]     key_s6,

  input  logic             lane_access,
  input  logic             lane_write,
  input  logic [1:0]       lane_select,
  input  logic [8:0]       lane_index,
  input  logic [63:0]      lane_wdata,
  output logic [63:0]      lane_rdata,

  input  logic             profile_write,
  input  logic [3:0]       profile_index,
  input  logic [14:0]      profile_wdata,
  output logic [14:0]      profile_rdata,

  output logic [1:0]       pair_hit_s8,
  output logic [1:0][5:0]  pair_priority_s8,
  output logic [1:0][8:0]  pair_pointer_s8
);

  logic [3:0]        lane_men;
  logic [3:0]        lane_wen;
  logic [3:0]        lane_ren;
  logic [3:0][8:0]   lane_addr;
  logic [3:0][63:0]  lane_dout;
  logic [3:0]        lane_read_s6;
  logic [3:0][63:0]  lane_word;

  logic [14:0]       profiles [16];
  logic [14:0]       profile_data;
  logic [14:0]       profile;
  logic [31:0][7:0]  key_bytes;
  logic [23:0]       rule_key;
  logic              s7_clk;
  logic              has_bucket_s7;
  logic [23:0]       rule_key_s7;

  logic [3:0]        lane_hit;
  logic [1:0]        pair_upper;
  logic              s8_clk;

  // lane tables
  // Each table takes its address through a mux of its own command select, so that the
  // four address loads keep four drivers after synthesis.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_enable
    logic command;

    assign command = lane_access && lane_select == 2'(lane);
    assign lane_men[lane] = bucket_read || command;
    assign lane_wen[lane] = command && lane_write;
    assign lane_ren[lane] = bucket_read || (command && !lane_write);
    assign lane_addr[lane] = command ? lane_index : bucket_addr;
  end

  vtu_sram512x64 u_lane_ram0 (
    .clk  (clk),
    .men  (lane_men[0]),
    .wen  (lane_wen[0]),
    .ren  (lane_ren[0]),
    .addr (lane_addr[0]),
    .din  (lane_wdata),
    .dout (lane_dout[0])
  );

  vtu_sram512x64 u_lane_ram1 (
    .clk  (clk),
    .men  (lane_men[1]),
    .wen  (lane_wen[1]),
    .ren  (lane_ren[1]),
    .addr (lane_addr[1]),
    .din  (lane_wdata),
    .dout (lane_dout[1])
  );

  vtu_sram512x64 u_lane_ram2 (
    .clk  (clk),
    .men  (lane_men[2]),
    .wen  (lane_wen[2]),
    .ren  (lane_ren[2]),
    .addr (lane_addr[2]),
    .din  (lane_wdata),
    .dout (lane_dout[2])
  );

  vtu_sram512x64 u_lane_ram3 (
    .clk  (clk),
    .men  (lane_men[3]),
    .wen  (lane_wen[3]),
    .ren  (lane_ren[3]),
    .addr (lane_addr[3]),
    .din  (lane_wdata),
    .dout (lane_dout[3])
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      lane_read_s6 <= '0;
    end else begin
      lane_read_s6 <= lane_ren;
    end
  end

  // S7 capture, one gate per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic        capture_clk;
    logic [63:0] word;

    vtu_clkgate u_gate (
      .clk     (clk),
      .en      (lane_read_s6[lane]),
      .test_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= lane_dout[lane];
    end

    assign lane_word[lane] = word;
  end

  assign lane_rdata = lane_word[lane_select];

  // profiles, one gate per row, cleared through the write data in reset
  assign profile_data = srst_n ? profile_wdata : '0;

  for (genvar row = 0; row < 16; row++) begin : g_profile
    logic        row_clk;
    logic [14:0] selects;

    vtu_clkgate u_gate (
      .clk     (clk),
      .en      ((profile_write && profile_index == 4'(row)) || !srst_n),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      selects <= profile_data;
    end

    assign profiles[row] = selects;
  end

  assign profile_rdata = profiles[profile_index];

  // S7 key byte select, selects of 19 and up read zero
  assign profile = profiles[profile_s6];
  assign key_bytes = {104'd0, key_s6};
  assign rule_key = {key_bytes[profile[14:10]], key_bytes[profile[9:5]], key_bytes[profile[4:0]]};

  vtu_clkgate u_s7_gate (
    .clk     (clk),
    .en      (valid_s6 || !srst_n),
    .test_en (scan_en),
    .gclk    (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    if (!srst_n) begin
      has_bucket_s7 <= 1'b0;
    end else begin
      has_bucket_s7 <= has_bucket_s6;
    end
  end

  always_ff @(posedge s7_clk) begin
    rule_key_s7 <= rule_key;
  end

  // S8 masked compares and pair winners, lower lane wins a tie
  for (genvar lane = 0; lane < 4; lane++) begin : g_compare
    assign lane_hit[lane] = has_bucket_s7 && lane_word[lane][63] && (((rule_key_s7 ^ lane_word[lane][23:0]) & lane_word[lane][47:24]) == 24'd0);
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_upper[pair] = lane_hit[2*pair+1] && (!lane_hit[2*pair] || lane_word[2*pair+1][53:48] > lane_word[2*pair][53:48]);
  end

  vtu_clkgate u_s8_gate (
    .clk     (clk),
    .en      (valid_s7 || !srst_n),
    .test_en (scan_en),
    .gclk    (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    if (!srst_n) begin
      pair_hit_s8 <= '0;
    end else begin
      pair_hit_s8[0] <= lane_hit[0] || lane_hit[1];
      pair_hit_s8[1] <= lane_hit[2] || lane_hit[3];
    end
  end

  always_ff @(posedge s8_clk) begin
    pair_priority_s8[0] <= pair_upper[0] ? lane_word[1][53:48] : lane_word[0][53:48];
    pair_priority_s8[1] <= pair_upper[1] ? lane_word[3][53:48] : lane_word[2][53:48];
    pair_pointer_s8[0] <= pair_upper[0] ? lane_word[1][62:54] : lane_word[0][62:54];
    pair_pointer_s8[1] <= pair_upper[1] ? lane_word[3][62:54] : lane_word[2][62:54];
  end

endmodule
