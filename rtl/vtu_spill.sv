module vtu_spill #(
  parameter int SPILL_ENTRIES = 20
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         valid_s2,
  input  logic         valid_s3,
  input  logic [151:0] key_s2,

  input  logic         spill_write,
  input  logic [4:0]   spill_index,
  input  logic [3:0]   spill_word,
  input  logic [151:0] spill_value,
  input  logic [151:0] spill_mask,
  input  logic [5:0]   spill_priority,
  input  logic [8:0]   spill_pointer,
  input  logic         spill_valid,
  output logic [31:0]  spill_rdata,

  output logic         winner_hit_s4,
  output logic [5:0]   winner_priority_s4,
  output logic [8:0]   winner_pointer_s4
);

  logic [151:0]             entry_value [SPILL_ENTRIES];
  logic [151:0]             entry_mask [SPILL_ENTRIES];
  logic [5:0]               entry_priority [SPILL_ENTRIES];
  logic [8:0]               entry_pointer [SPILL_ENTRIES];
  logic [SPILL_ENTRIES-1:0] entry_valid;
  logic [151:0]             write_value;
  logic [151:0]             write_mask;
  logic [5:0]               write_priority;
  logic [8:0]               write_pointer;
  logic                     write_valid;
  logic [SPILL_ENTRIES-1:0] entry_hit;
  logic                     s3_clk;
  logic [SPILL_ENTRIES-1:0] hit_s3;

  logic [SPILL_ENTRIES-1:0] beats [SPILL_ENTRIES];
  logic [SPILL_ENTRIES-1:0] winner;
  logic [5:0]               winner_priority;
  logic [8:0]               winner_pointer;
  logic                     s4_clk;

  logic [151:0]             read_value;
  logic [151:0]             read_mask;
  logic [5:0]               read_priority;
  logic [8:0]               read_pointer;
  logic                     read_valid;
  logic [511:0]             read_bits;

  // entries, one gate each
  // Entries clear through the shared write data, since every entry gate is open in reset.
  assign write_value = srst_n ? spill_value : '0;
  assign write_mask = srst_n ? spill_mask : '0;
  assign write_priority = srst_n ? spill_priority : '0;
  assign write_pointer = srst_n ? spill_pointer : '0;
  assign write_valid = srst_n && spill_valid;

  for (genvar entry = 0; entry < SPILL_ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic [151:0] value;
    logic [151:0] mask;
    logic [5:0]   priority_value;
    logic [8:0]   pointer;
    logic         valid;

    vtu_clkgate u_gate (
      .clk     (clk),
      .en      ((spill_write && spill_index == 5'(entry)) || !srst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_value;
      mask <= write_mask;
      priority_value <= write_priority;
      pointer <= write_pointer;
      valid <= write_valid;
    end

    assign entry_value[entry] = value;
    assign entry_mask[entry] = mask;
    assign entry_priority[entry] = priority_value;
    assign entry_pointer[entry] = pointer;
    assign entry_valid[entry] = valid;

    // S3 ternary compare
    assign entry_hit[entry] = entry_valid[entry] && (((key_s2 ^ entry_value[entry]) & entry_mask[entry]) == '0);
  end

  vtu_clkgate u_s3_gate (
    .clk     (clk),
    .en      (valid_s2 || !srst_n),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (!srst_n) begin
      hit_s3 <= '0;
    end else begin
      hit_s3 <= entry_hit;
    end
  end

  // S4 priority select, lower index wins a tie
  // Each entry is compared with every other one on the stored priorities alone, so that
  // the hit vector only has to pass one AND level and the one-hot select of the winner.
  for (genvar row = 0; row < SPILL_ENTRIES; row++) begin : g_beats
    for (genvar column = 0; column < SPILL_ENTRIES; column++) begin : g_column
      if (row < column) begin : g_lower
        assign beats[row][column] = entry_priority[row] >= entry_priority[column];
      end else if (row > column) begin : g_higher
        assign beats[row][column] = !beats[column][row];
      end else begin : g_self
        assign beats[row][column] = 1'b1;
      end
    end

    assign winner[row] = hit_s3[row] && ((beats[row] | ~hit_s3) == '1);
  end

  always_comb begin
    winner_priority = '0;
    winner_pointer = '0;
    for (int entry = 0; entry < SPILL_ENTRIES; entry++) begin
      winner_priority = winner_priority | ({6{winner[entry]}} & entry_priority[entry]);
      winner_pointer = winner_pointer | ({9{winner[entry]}} & entry_pointer[entry]);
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
      winner_hit_s4 <= 1'b0;
    end else begin
      winner_hit_s4 <= hit_s3 != '0;
    end
  end

  always_ff @(posedge s4_clk) begin
    winner_priority_s4 <= winner_priority;
    winner_pointer_s4 <= winner_pointer;
  end

  // read-back of one word
  always_comb begin
    read_value = '0;
    read_mask = '0;
    read_priority = '0;
    read_pointer = '0;
    read_valid = 1'b0;
    for (int entry = 0; entry < SPILL_ENTRIES; entry++) begin
      if (spill_index == 5'(entry)) begin
        read_value = entry_value[entry];
        read_mask = entry_mask[entry];
        read_priority = entry_priority[entry];
        read_pointer = entry_pointer[entry];
        read_valid = entry_valid[entry];
      end
    end
  end

  assign read_bits = {160'd0, read_valid, 14'd0, read_pointer, 2'd0, read_priority, 8'd0, read_mask, 8'd0, read_value};
  assign spill_rdata = read_bits[32*spill_word +: 32];

endmodule
