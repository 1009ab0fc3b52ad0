module vtu_resolve (
  input  logic            clk,
  input  logic            srst_n,
  input  logic            arst_n,
  input  logic            scan_en,

  input  logic            valid_s8,
  input  logic            valid_s9,
  input  logic            valid_s10,
  input  logic [1:0]      pair_hit_s8,
  input  logic [1:0][5:0] pair_priority_s8,
  input  logic [1:0][8:0] pair_pointer_s8,
  input  logic            spill_hit_s8,
  input  logic [5:0]      spill_priority_s8,
  input  logic [8:0]      spill_pointer_s8,
  input  logic [2:0]      old_pcp_s10,

  input  logic            ctrl_write,
  input  logic            ctrl_enable_wdata,
  input  logic [8:0]      ctrl_pointer_wdata,
  output logic            ctrl_enable_rdata,
  output logic [8:0]      ctrl_pointer_rdata,

  input  logic            action_access,
  input  logic            action_write,
  input  logic [8:0]      action_index,
  input  logic [63:0]     action_wdata,
  output logic [63:0]     action_rdata,

  input  logic            pcp_write,
  input  logic [2:0]      pcp_index,
  input  logic [23:0]     pcp_wdata,
  output logic [23:0]     pcp_rdata,

  output logic            act_valid,
  output logic            act_hit,
  output logic [1:0]      act_op,
  output logic [15:0]     act_tpid,
  output logic [15:0]     act_outer_tci,
  output logic [15:0]     act_inner_tci,
  output logic [2:0]      act_pcp,
  output logic [8:0]      act_ptr
);

  logic        ctrl_clk;
  logic        lookup_enable;
  logic [8:0]  default_pointer;

  logic        lane_upper;
  logic        lane_hit;
  logic [5:0]  lane_priority;
  logic [8:0]  lane_pointer;
  logic        take_spill;
  logic        hit;
  logic [8:0]  pointer;
  logic        action_lookup;
  logic        action_men;
  logic        action_wen;
  logic        action_ren;
  logic [8:0]  action_addr;
  logic [63:0] action_dout;
  logic        action_read_s9;
  logic        s9_clk;
  logic        hit_s9;
  logic        enable_s9;
  logic [8:0]  pointer_s9;

  logic        capture_clk;
  logic [63:0] action_word;
  logic        s10_clk;
  logic        hit_s10;
  logic        enable_s10;
  logic [8:0]  pointer_s10;

  logic [23:0] pcp_rows [8];
  logic [23:0] pcp_data;
  logic [23:0] pcp_row;
  logic        shown;

  // control register
  vtu_clkgate u_ctrl_gate (
    .clk     (clk),
    .en      (ctrl_write || !srst_n),
    .test_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!srst_n) begin
      lookup_enable <= 1'b0;
      default_pointer <= '0;
    end else begin
      lookup_enable <= ctrl_enable_wdata;
      default_pointer <= ctrl_pointer_wdata;
    end
  end

  assign ctrl_enable_rdata = lookup_enable;
  assign ctrl_pointer_rdata = default_pointer;

  // S9 final priority, spill wins a tie over the lanes
  assign lane_upper = pair_hit_s8[1] && (!pair_hit_s8[0] || pair_priority_s8[1] > pair_priority_s8[0]);
  assign lane_hit = pair_hit_s8[0] || pair_hit_s8[1];
  assign lane_priority = lane_upper ? pair_priority_s8[1] : pair_priority_s8[0];
  assign lane_pointer = lane_upper ? pair_pointer_s8[1] : pair_pointer_s8[0];
  assign take_spill = spill_hit_s8 && (!lane_hit || spill_priority_s8 >= lane_priority);
  assign hit = spill_hit_s8 || lane_hit;

  always_comb begin
    if (take_spill) begin
      pointer = spill_pointer_s8;
    end else if (lane_hit) begin
      pointer = lane_pointer;
    end else begin
      pointer = default_pointer;
    end
  end

  // action table
  assign action_lookup = valid_s8 && lookup_enable;
  assign action_men = action_lookup || action_access;
  assign action_wen = action_access && action_write;
  assign action_ren = action_lookup || (action_access && !action_write);
  assign action_addr = action_access ? action_index : pointer;

  vtu_sram512x64 u_action_ram (
    .clk  (clk),
    .men  (action_men),
    .wen  (action_wen),
    .ren  (action_ren),
    .addr (action_addr),
    .din  (action_wdata),
    .dout (action_dout)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      action_read_s9 <= 1'b0;
    end else begin
      action_read_s9 <= action_ren;
    end
  end

  vtu_clkgate u_s9_gate (
    .clk     (clk),
    .en      (valid_s8 || !srst_n),
    .test_en (scan_en),
    .gclk    (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    if (!srst_n) begin
      hit_s9 <= 1'b0;
      enable_s9 <= 1'b0;
    end else begin
      hit_s9 <= hit;
      enable_s9 <= lookup_enable;
    end
  end

  always_ff @(posedge s9_clk) begin
    pointer_s9 <= pointer;
  end

  // S10 action read
  vtu_clkgate u_capture_gate (
    .clk     (clk),
    .en      (action_read_s9),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    action_word <= action_dout;
  end

  assign action_rdata = action_word;

  vtu_clkgate u_s10_gate (
    .clk     (clk),
    .en      (valid_s9 || !srst_n),
    .test_en (scan_en),
    .gclk    (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    if (!srst_n) begin
      hit_s10 <= 1'b0;
      enable_s10 <= 1'b0;
    end else begin
      hit_s10 <= hit_s9;
      enable_s10 <= enable_s9;
    end
  end

  always_ff @(posedge s10_clk) begin
    pointer_s10 <= pointer_s9;
  end

  // PCP remap tables, one gate per row, cleared through the write data in reset
  assign pcp_data = srst_n ? pcp_wdata : '0;

  for (genvar row = 0; row < 8; row++) begin : g_pcp
    logic        row_clk;
    logic [23:0] remap;

    vtu_clkgate u_gate (
      .clk     (clk),
      .en      ((pcp_write && pcp_index == 3'(row)) || !srst_n),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      remap <= pcp_data;
    end

    assign pcp_rows[row] = remap;
  end

  assign pcp_rdata = pcp_rows[pcp_index];

  // S11 output registers, zero without an enabled key
  assign pcp_row = pcp_rows[action_word[52:50]];
  assign shown = valid_s10 && enable_s10;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      act_valid <= 1'b0;
      act_hit <= 1'b0;
      act_op <= '0;
      act_tpid <= '0;
      act_outer_tci <= '0;
      act_inner_tci <= '0;
      act_pcp <= '0;
      act_ptr <= '0;
    end else begin
      act_valid <= valid_s10;
      act_hit <= shown && hit_s10;
      act_op <= shown ? action_word[1:0] : 2'd0;
      act_tpid <= shown ? action_word[17:2] : 16'd0;
      act_outer_tci <= shown ? action_word[33:18] : 16'd0;
      act_inner_tci <= shown ? action_word[49:34] : 16'd0;
      act_pcp <= shown ? pcp_row[3*old_pcp_s10 +: 3] : 3'd0;
      act_ptr <= shown ? pointer_s10 : 9'd0;
    end
  end

endmodule
