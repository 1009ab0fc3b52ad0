module vtu_tcmd (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         ahb_rst,
  input  logic         scan_en,
  input  logic         key_valid,

  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [12:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  input  logic         cmd_epoch,
  output logic         cmd_idle,
  output logic         rsp_valid,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_epoch,

  output logic         command_write,
  output logic [24:0]  narrow_data,
  output logic [63:0]  wide_data,
  output logic [151:0] spill_value,
  output logic [151:0] spill_mask,
  output logic [5:0]   spill_priority,
  output logic [8:0]   spill_pointer,
  output logic         spill_valid,
  output logic [1:0]   tpid_index,
  output logic [5:0]   l2_index,
  output logic [4:0]   spill_index,
  output logic [3:0]   spill_word,
  output logic [3:0]   profile_index,
  output logic [2:0]   pcp_index,
  output logic [8:0]   sram_index,
  output logic [1:0]   lane_select,

  output logic         tpid_write,
  output logic         root_write,
  output logic         l2_write,
  output logic         spill_write,
  output logic         l3_access,
  output logic         lane_access,
  output logic         profile_write,
  output logic         ctrl_write,
  output logic         action_access,
  output logic         pcp_write,

  input  logic [16:0]  tpid_rdata,
  input  logic [21:0]  root_rdata,
  input  logic [36:0]  l2_rdata,
  input  logic [31:0]  spill_rdata,
  input  logic [63:0]  l3_rdata,
  input  logic [63:0]  lane_rdata,
  input  logic [14:0]  profile_rdata,
  input  logic         ctrl_enable_rdata,
  input  logic [8:0]   ctrl_pointer_rdata,
  input  logic [63:0]  action_rdata,
  input  logic [23:0]  pcp_rdata
);

  typedef enum logic [3:0] {
    TABLE_NONE,
    TABLE_CTRL,
    TABLE_TPID,
    TABLE_ROOT,
    TABLE_PROFILE,
    TABLE_PCP,
    TABLE_L2,
    TABLE_SPILL,
    TABLE_L3,
    TABLE_LANE,
    TABLE_ACTION
  } table_e;

  logic [2:0]   region;
  table_e       decoded_table;
  logic         decoded_wide;
  logic         decoded_commit;
  logic [10:1]  decoded_finish;

  logic         accept;
  logic         hold_clk;
  logic [9:0]   address;
  logic [31:0]  command_data;
  logic         epoch;
  table_e       target;
  logic         staged;
  logic [10:1]  finish;
  logic         pending;
  logic [10:1]  token;

  logic         drop;
  logic         stage_now;
  logic         enter;
  logic         done;
  logic         busy;
  logic         wipe;
  logic         clear_request;
  logic         clear_now;
  logic [3:0]   staged_word;
  logic [31:0]  staging [10];
  logic [31:0]  staging_data;

  logic         word_high;
  logic [31:0]  read_value;
  logic         rsp_clk;

  // address decode
  // An address that the slave never passes on, such as STATUS, decodes to no table, so that
  // such a command would write nothing and read zero.
  assign region = cmd_addr[12:10];

  always_comb begin
    decoded_table = TABLE_NONE;
    if (region == 3'd7) begin
      decoded_table = TABLE_NONE;
    end else if (region == 3'd6) begin
      decoded_table = TABLE_ACTION;
    end else if (region >= 3'd2) begin
      decoded_table = TABLE_LANE;
    end else if (region == 3'd1) begin
      decoded_table = TABLE_L3;
    end else if (cmd_addr[9:8] != 2'd0) begin
      decoded_table = TABLE_SPILL;
    end else if (cmd_addr[7]) begin
      decoded_table = TABLE_L2;
    end else if (cmd_addr[6:3] == 4'd4) begin
      decoded_table = TABLE_PCP;
    end else if (cmd_addr[6:4] == 3'd1) begin
      decoded_table = TABLE_PROFILE;
    end else if (cmd_addr[6:2] == 5'd1) begin
      decoded_table = TABLE_TPID;
    end else if (cmd_addr[6:0] == 7'd8) begin
      decoded_table = TABLE_ROOT;
    end else if (cmd_addr[6:0] == 7'd0) begin
      decoded_table = TABLE_CTRL;
    end
  end

  assign decoded_wide = decoded_table inside {TABLE_L2, TABLE_SPILL, TABLE_L3, TABLE_LANE, TABLE_ACTION};
  assign decoded_commit = (decoded_table == TABLE_SPILL) ? cmd_addr[3:0] == 4'd10 : cmd_addr[0];

  // token bit k is the token at the Sk register; the command ends when its bit is set
  always_comb begin
    decoded_finish = '0;
    case (decoded_table)
      TABLE_TPID:    decoded_finish[1] = 1'b1;
      TABLE_ROOT:    decoded_finish[2] = 1'b1;
      TABLE_L2:      decoded_finish[2] = 1'b1;
      TABLE_SPILL:   decoded_finish[2] = 1'b1;
      TABLE_L3:      decoded_finish[cmd_write ? 3 : 5] = 1'b1;
      TABLE_LANE:    decoded_finish[cmd_write ? 5 : 7] = 1'b1;
      TABLE_PROFILE: decoded_finish[6] = 1'b1;
      TABLE_CTRL:    decoded_finish[8] = 1'b1;
      TABLE_ACTION:  decoded_finish[cmd_write ? 8 : 10] = 1'b1;
      TABLE_PCP:     decoded_finish[10] = 1'b1;
      default:       decoded_finish[1] = 1'b1;
    endcase
  end

  // held command
  assign accept = cmd_valid && !ahb_rst;

  vtu_clkgate u_hold_gate (
    .clk     (clk),
    .en      (accept || !srst_n),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!srst_n) begin
      command_write <= 1'b0;
      address <= '0;
      lane_select <= '0;
      command_data <= '0;
      epoch <= 1'b0;
      target <= TABLE_NONE;
      staged <= 1'b0;
      finish <= '0;
    end else begin
      command_write <= cmd_write;
      address <= cmd_addr[9:0];
      lane_select <= {cmd_addr[12], cmd_addr[10]};
      command_data <= cmd_wdata;
      epoch <= cmd_epoch;
      target <= decoded_table;
      staged <= cmd_write && decoded_wide && !decoded_commit;
      finish <= decoded_finish;
    end
  end

  assign tpid_index = address[1:0];
  assign l2_index = address[6:1];
  assign spill_index = {address[9], address[7:4]};
  assign spill_word = address[3:0];
  assign profile_index = address[3:0];
  assign pcp_index = address[2:0];
  assign sram_index = address[9:1];

  // slot and token
  assign drop = pending && ahb_rst;
  assign stage_now = pending && staged && !ahb_rst;
  assign enter = pending && !staged && !ahb_rst && !key_valid;
  assign done = (token & finish) != '0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending <= 1'b0;
      token <= '0;
      cmd_idle <= 1'b1;
    end else begin
      pending <= accept || (pending && !drop && !stage_now && !enter);
      token <= {token[9:1] & {9{!done}}, enter};
      if (accept) begin
        cmd_idle <= 1'b0;
      end else if (drop || stage_now || done) begin
        cmd_idle <= 1'b1;
      end
    end
  end

  // table strobes
  assign tpid_write = token[1] && target == TABLE_TPID && command_write;
  assign root_write = token[2] && target == TABLE_ROOT && command_write;
  assign l2_write = token[2] && target == TABLE_L2 && command_write;
  assign spill_write = token[2] && target == TABLE_SPILL && command_write;
  assign l3_access = token[3] && target == TABLE_L3;
  assign lane_access = token[5] && target == TABLE_LANE;
  assign profile_write = token[6] && target == TABLE_PROFILE && command_write;
  assign ctrl_write = token[8] && target == TABLE_CTRL && command_write;
  assign action_access = token[8] && target == TABLE_ACTION;
  assign pcp_write = token[10] && target == TABLE_PCP && command_write;

  // staging buffer
  // An AHB reset clears the buffer only once no command token still waits for its
  // table, so that a commit in flight writes the words it was issued with.
  assign busy = token != '0 && !done;
  assign wipe = ahb_rst || clear_request;
  assign clear_now = wipe && !busy;
  assign staged_word = (target == TABLE_SPILL) ? address[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= wipe && busy;
    end
  end

  // words clear through the write data, every word gate being open then
  assign staging_data = (srst_n && !clear_now) ? command_data : '0;

  for (genvar word = 0; word < 10; word++) begin : g_staging
    logic        word_clk;
    logic [31:0] stored;

    vtu_clkgate u_gate (
      .clk     (clk),
      .en      ((stage_now && staged_word == 4'(word)) || clear_now || !srst_n),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= staging_data;
    end

    assign staging[word] = stored;
  end

  assign narrow_data = command_data[24:0];
  assign wide_data = {command_data, staging[0]};
  assign spill_priority = command_data[5:0];
  assign spill_pointer = command_data[16:8];
  assign spill_valid = command_data[31];
  assign spill_value = {staging[4][23:0], staging[3], staging[2], staging[1], staging[0]};
  assign spill_mask = {staging[9][23:0], staging[8], staging[7], staging[6], staging[5]};

  // read data, taken when the command ends
  assign word_high = address[0];

  always_comb begin
    case (target)
      TABLE_CTRL:    read_value = {7'd0, ctrl_pointer_rdata, 15'd0, ctrl_enable_rdata};
      TABLE_TPID:    read_value = {15'd0, tpid_rdata};
      TABLE_ROOT:    read_value = {10'd0, root_rdata};
      TABLE_PROFILE: read_value = {17'd0, profile_rdata};
      TABLE_PCP:     read_value = {8'd0, pcp_rdata};
      TABLE_L2:      read_value = word_high ? {27'd0, l2_rdata[36:32]} : l2_rdata[31:0];
      TABLE_SPILL:   read_value = spill_rdata;
      TABLE_L3:      read_value = word_high ? l3_rdata[63:32] : l3_rdata[31:0];
      TABLE_LANE:    read_value = word_high ? lane_rdata[63:32] : lane_rdata[31:0];
      TABLE_ACTION:  read_value = word_high ? action_rdata[63:32] : action_rdata[31:0];
      default:       read_value = '0;
    endcase
  end

  vtu_clkgate u_rsp_gate (
    .clk     (clk),
    .en      ((done && !command_write) || !srst_n),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!srst_n) begin
      rsp_rdata <= '0;
      rsp_epoch <= 1'b0;
    end else begin
      rsp_rdata <= read_value;
      rsp_epoch <= epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= done && !command_write;
    end
  end

endmodule
