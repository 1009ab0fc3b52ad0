module vtu_pipe #(
  parameter int SPILL_ENTRIES = 20
) (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        arst_n,
  input  logic        ahb_rst,
  input  logic        scan_en,
  input  logic        key_valid,
  input  logic [4:0]  key_port,
  input  logic [47:0] key_da,
  input  logic [47:0] key_sa,
  input  logic [31:0] key_outer,
  input  logic [31:0] key_inner,
  input  logic [15:0] key_etype,
  output logic        act_valid,
  output logic        act_hit,
  output logic [1:0]  act_op,
  output logic [15:0] act_tpid,
  output logic [15:0] act_outer_tci,
  output logic [15:0] act_inner_tci,
  output logic [2:0]  act_pcp,
  output logic [8:0]  act_ptr,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [12:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  input  logic        cmd_epoch,
  output logic        cmd_idle,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_epoch
);

  logic [10:1]      valid;

  logic [151:0]     key_walk_s2;
  logic [151:0]     key_spill_s2;
  logic [151:0]     key_byte_s2;
  logic [151:0]     key_s3;
  logic [151:0]     key_s4;
  logic [151:0]     key_s5;
  logic [151:0]     key_s6;

  logic             bucket_read;
  logic [8:0]       bucket_addr;
  logic             has_bucket_s6;
  logic [3:0]       profile_s6;
  logic [1:0]       pair_hit_s8;
  logic [1:0][5:0]  pair_priority_s8;
  logic [1:0][8:0]  pair_pointer_s8;

  logic             winner_hit_s4;
  logic [5:0]       winner_priority_s4;
  logic [8:0]       winner_pointer_s4;
  logic [8:4]       spill_hit;
  logic [5:0]       spill_priority_carry [4:8];
  logic [8:0]       spill_pointer_carry [4:8];
  logic [2:0]       old_pcp [6:10];
  logic [10:3]      stage_clk;

  logic             command_write;
  logic [24:0]      narrow_data;
  logic [5:0]       spill_priority;
  logic [8:0]       spill_pointer;
  logic             spill_valid;
  logic [63:0]      wide_data;
  logic [151:0]     spill_value;
  logic [151:0]     spill_mask;
  logic [1:0]       tpid_index;
  logic [5:0]       l2_index;
  logic [4:0]       spill_index;
  logic [3:0]       spill_word;
  logic [3:0]       profile_index;
  logic [2:0]       pcp_index;
  logic [8:0]       sram_index;
  logic [1:0]       lane_select;
  logic             tpid_write;
  logic             root_write;
  logic             l2_write;
  logic             spill_write;
  logic             l3_access;
  logic             lane_access;
  logic             profile_write;
  logic             ctrl_write;
  logic             action_access;
  logic             pcp_write;

  logic [16:0]      tpid_rdata;
  logic [21:0]      root_rdata;
  logic [36:0]      l2_rdata;
  logic [31:0]      spill_rdata;
  logic [63:0]      l3_rdata;
  logic [63:0]      lane_rdata;
  logic [14:0]      profile_rdata;
  logic             ctrl_enable_rdata;
  logic [8:0]       ctrl_pointer_rdata;
  logic [63:0]      action_rdata;
  logic [23:0]      pcp_rdata;

  // slot valid bits
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:1], key_valid};
    end
  end

  vtu_tcmd u_tcmd (
    .clk                (clk),
    .srst_n             (srst_n),
    .ahb_rst            (ahb_rst),
    .scan_en            (scan_en),
    .key_valid          (key_valid),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .cmd_epoch          (cmd_epoch),
    .cmd_idle           (cmd_idle),
    .rsp_valid          (rsp_valid),
    .rsp_rdata          (rsp_rdata),
    .rsp_epoch          (rsp_epoch),
    .command_write      (command_write),
    .narrow_data        (narrow_data),
    .wide_data          (wide_data),
    .spill_value        (spill_value),
    .spill_mask         (spill_mask),
    .spill_priority     (spill_priority),
    .spill_pointer      (spill_pointer),
    .spill_valid        (spill_valid),
    .tpid_index         (tpid_index),
    .l2_index           (l2_index),
    .spill_index        (spill_index),
    .spill_word         (spill_word),
    .profile_index      (profile_index),
    .pcp_index          (pcp_index),
    .sram_index         (sram_index),
    .lane_select        (lane_select),
    .tpid_write         (tpid_write),
    .root_write         (root_write),
    .l2_write           (l2_write),
    .spill_write        (spill_write),
    .l3_access          (l3_access),
    .lane_access        (lane_access),
    .profile_write      (profile_write),
    .ctrl_write         (ctrl_write),
    .action_access      (action_access),
    .pcp_write          (pcp_write),
    .tpid_rdata         (tpid_rdata),
    .root_rdata         (root_rdata),
    .l2_rdata           (l2_rdata),
    .spill_rdata        (spill_rdata),
    .l3_rdata           (l3_rdata),
    .lane_rdata         (lane_rdata),
    .profile_rdata      (profile_rdata),
    .ctrl_enable_rdata  (ctrl_enable_rdata),
    .ctrl_pointer_rdata (ctrl_pointer_rdata),
    .action_rdata       (action_rdata),
    .pcp_rdata          (pcp_rdata)
  );

  // S1, S2
  vtu_keynorm u_keynorm (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_port     (key_port),
    .key_da       (key_da),
    .key_sa       (key_sa),
    .key_outer    (key_outer),
    .key_inner    (key_inner),
    .key_etype    (key_etype),
    .valid_s1     (valid[1]),
    .tpid_write   (tpid_write),
    .tpid_index   (tpid_index),
    .tpid_wdata   (narrow_data[16:0]),
    .tpid_rdata   (tpid_rdata),
    .key_walk_s2  (key_walk_s2),
    .key_spill_s2 (key_spill_s2),
    .key_byte_s2  (key_byte_s2)
  );

  // stage registers of the slot, S3 to S10
  for (genvar stage = 3; stage <= 10; stage++) begin : g_stage_gate
    vtu_clkgate u_gate (
      .clk     (clk),
      .en      (valid[stage-1] || !srst_n),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    key_s3 <= key_byte_s2;
  end

  always_ff @(posedge stage_clk[4]) begin
    key_s4 <= key_s3;
  end

  always_ff @(posedge stage_clk[5]) begin
    key_s5 <= key_s4;
  end

  always_ff @(posedge stage_clk[6]) begin
    key_s6 <= key_s5;
  end

  // S3 to S6
  vtu_cutwalk u_cutwalk (
    .clk           (clk),
    .srst_n        (srst_n),
    .scan_en       (scan_en),
    .valid_s2      (valid[2]),
    .valid_s3      (valid[3]),
    .valid_s4      (valid[4]),
    .valid_s5      (valid[5]),
    .key_s2        (key_walk_s2),
    .key_s3        (key_s3),
    .key_s5        (key_s5),
    .root_write    (root_write),
    .root_wdata    (narrow_data[21:0]),
    .root_rdata    (root_rdata),
    .l2_write      (l2_write),
    .l2_index      (l2_index),
    .l2_wdata      (wide_data[36:0]),
    .l2_rdata      (l2_rdata),
    .l3_access     (l3_access),
    .l3_write      (command_write),
    .l3_index      (sram_index),
    .l3_wdata      (wide_data),
    .l3_rdata      (l3_rdata),
    .bucket_read   (bucket_read),
    .bucket_addr   (bucket_addr),
    .has_bucket_s6 (has_bucket_s6),
    .profile_s6    (profile_s6)
  );

  // S3, S4
  vtu_spill #(
    .SPILL_ENTRIES (SPILL_ENTRIES)
  ) u_spill (
    .clk                (clk),
    .srst_n             (srst_n),
    .scan_en            (scan_en),
    .valid_s2           (valid[2]),
    .valid_s3           (valid[3]),
    .key_s2             (key_spill_s2),
    .spill_write        (spill_write),
    .spill_index        (spill_index),
    .spill_word         (spill_word),
    .spill_value        (spill_value),
    .spill_mask         (spill_mask),
    .spill_priority     (spill_priority),
    .spill_pointer      (spill_pointer),
    .spill_valid        (spill_valid),
    .spill_rdata        (spill_rdata),
    .winner_hit_s4      (winner_hit_s4),
    .winner_priority_s4 (winner_priority_s4),
    .winner_pointer_s4  (winner_pointer_s4)
  );

  // spill winner to S8, old PCP to S10
  assign spill_hit[4] = winner_hit_s4;
  assign spill_priority_carry[4] = winner_priority_s4;
  assign spill_pointer_carry[4] = winner_pointer_s4;

  for (genvar stage = 5; stage <= 8; stage++) begin : g_spill_carry
    logic       hit;
    logic [5:0] priority_value;
    logic [8:0] pointer;

    always_ff @(posedge stage_clk[stage]) begin
      if (!srst_n) begin
        hit <= 1'b0;
      end else begin
        hit <= spill_hit[stage-1];
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      priority_value <= spill_priority_carry[stage-1];
      pointer <= spill_pointer_carry[stage-1];
    end

    assign spill_hit[stage] = hit;
    assign spill_priority_carry[stage] = priority_value;
    assign spill_pointer_carry[stage] = pointer;
  end

  assign old_pcp[6] = key_s6[23:21];

  for (genvar stage = 7; stage <= 10; stage++) begin : g_pcp_carry
    logic [2:0] pcp;

    always_ff @(posedge stage_clk[stage]) begin
      pcp <= old_pcp[stage-1];
    end

    assign old_pcp[stage] = pcp;
  end

  // S6 to S8
  vtu_bucket u_bucket (
    .clk              (clk),
    .srst_n           (srst_n),
    .scan_en          (scan_en),
    .valid_s6         (valid[6]),
    .valid_s7         (valid[7]),
    .bucket_read      (bucket_read),
    .bucket_addr      (bucket_addr),
    .has_bucket_s6    (has_bucket_s6),
    .profile_s6       (profile_s6),
    .key_s6           (key_s6),
    .lane_access      (lane_access),
    .lane_write       (command_write),
    .lane_select      (lane_select),
    .lane_index       (sram_index),
    .lane_wdata       (wide_data),
    .lane_rdata       (lane_rdata),
    .profile_write    (profile_write),
    .profile_index    (profile_index),
    .profile_wdata    (narrow_data[14:0]),
    .profile_rdata    (profile_rdata),
    .pair_hit_s8      (pair_hit_s8),
    .pair_priority_s8 (pair_priority_s8),
    .pair_pointer_s8  (pair_pointer_s8)
  );

  // S9 to S11
  vtu_resolve u_resolve (
    .clk                (clk),
    .srst_n             (srst_n),
    .arst_n             (arst_n),
    .scan_en            (scan_en),
    .valid_s8           (valid[8]),
    .valid_s9           (valid[9]),
    .valid_s10          (valid[10]),
    .pair_hit_s8        (pair_hit_s8),
    .pair_priority_s8   (pair_priority_s8),
    .pair_pointer_s8    (pair_pointer_s8),
    .spill_hit_s8       (spill_hit[8]),
    .spill_priority_s8  (spill_priority_carry[8]),
    .spill_pointer_s8   (spill_pointer_carry[8]),
    .old_pcp_s10        (old_pcp[10]),
    .ctrl_write         (ctrl_write),
    .ctrl_enable_wdata  (narrow_data[0]),
    .ctrl_pointer_wdata (narrow_data[24:16]),
    .ctrl_enable_rdata  (ctrl_enable_rdata),
    .ctrl_pointer_rdata (ctrl_pointer_rdata),
    .action_access      (action_access),
    .action_write       (command_write),
    .action_index       (sram_index),
    .action_wdata       (wide_data),
    .action_rdata       (action_rdata),
    .pcp_write          (pcp_write),
    .pcp_index          (pcp_index),
    .pcp_wdata          (narrow_data[23:0]),
    .pcp_rdata          (pcp_rdata),
    .act_valid          (act_valid),
    .act_hit            (act_hit),
    .act_op             (act_op),
    .act_tpid           (act_tpid),
    .act_outer_tci      (act_outer_tci),
    .act_inner_tci      (act_inner_tci),
    .act_pcp            (act_pcp),
    .act_ptr            (act_ptr)
  );

endmodule
