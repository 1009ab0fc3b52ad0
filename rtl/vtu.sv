module vtu #(
  parameter int SPILL_ENTRIES = 20
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  // hresetn resets the bus front end directly and is also sampled into ahb_srst_n
  // verilator lint_off SYNCASYNCNET
  input  logic        hresetn,
  // verilator lint_on SYNCASYNCNET

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        ig_key_valid,
  input  logic [4:0]  ig_key_port,
  input  logic [47:0] ig_key_da,
  input  logic [47:0] ig_key_sa,
  input  logic [31:0] ig_key_outer,
  input  logic [31:0] ig_key_inner,
  input  logic [15:0] ig_key_etype,
  output logic        ig_act_valid,
  output logic        ig_act_hit,
  output logic [1:0]  ig_act_op,
  output logic [15:0] ig_act_tpid,
  output logic [15:0] ig_act_outer_tci,
  output logic [15:0] ig_act_inner_tci,
  output logic [2:0]  ig_act_pcp,
  output logic [8:0]  ig_act_ptr,

  input  logic        eg_key_valid,
  input  logic [4:0]  eg_key_port,
  input  logic [47:0] eg_key_da,
  input  logic [47:0] eg_key_sa,
  input  logic [31:0] eg_key_outer,
  input  logic [31:0] eg_key_inner,
  input  logic [15:0] eg_key_etype,
  output logic        eg_act_valid,
  output logic        eg_act_hit,
  output logic [1:0]  eg_act_op,
  output logic [15:0] eg_act_tpid,
  output logic [15:0] eg_act_outer_tci,
  output logic [15:0] eg_act_inner_tci,
  output logic [2:0]  eg_act_pcp,
  output logic [8:0]  eg_act_ptr,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // core domain resets
  // core_arst_n clears the action outputs and also feeds the synchronizer of core_srst_n
  // verilator lint_off SYNCASYNCNET
  logic core_arst_n;
  // verilator lint_on SYNCASYNCNET
  logic core_srst_sync_n;
  logic core_srst_n;

  vtu_rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_arst_n)
  );

  vtu_sync u_core_srst_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_arst_n),
    .q     (core_srst_sync_n)
  );

  assign core_srst_n = scan_mode ? core_arst_n : core_srst_sync_n;

  // bus reset seen by the core
  logic ahb_arst_core_n;
  logic ahb_srst_core_n;
  logic ahb_rst_core;

  vtu_rst_sync u_ahb_rst_core_rst (
    .clk        (core_clk),
    .rst_n      (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (ahb_arst_core_n)
  );

  vtu_sync u_ahb_rst_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_arst_core_n),
    .q     (ahb_srst_core_n)
  );

  assign ahb_rst_core = scan_mode ? !ahb_arst_core_n : !ahb_srst_core_n;

  // core reset seen by the bus
  logic core_arst_ahb_n;
  logic core_srst_ahb_n;
  logic core_rst_ahb;

  vtu_rst_sync u_core_rst_ahb_rst (
    .clk        (hclk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_arst_ahb_n)
  );

  vtu_sync u_core_rst_ahb_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_arst_ahb_n),
    .q     (core_srst_ahb_n)
  );

  assign core_rst_ahb = scan_mode ? !core_arst_ahb_n : !core_srst_ahb_n;

  // bus domain reset
  // hresetn is released on an hclk edge, so one register makes a reset that asserts and
  // releases on hclk edges, for the logic that pushes into and pops from the queues.
  logic ahb_srst_n;

  always_ff @(posedge hclk) begin
    ahb_srst_n <= hresetn;
  end

  // queue pointers and epoch, cleared only when both domains are in reset
  logic both_rst_n;
  logic both_rst_core_n;
  logic both_rst_ahb_n;

  assign both_rst_n = core_rst_n || hresetn;

  vtu_rst_sync u_both_rst_core (
    .clk        (core_clk),
    .rst_n      (both_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (both_rst_core_n)
  );

  vtu_rst_sync u_both_rst_ahb (
    .clk        (hclk),
    .rst_n      (both_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (both_rst_ahb_n)
  );

  // bus slave
  logic        cmd_push;
  logic [47:0] cmd_wdata;
  logic        cmd_full;
  logic        cmd_empty;
  logic        rsp_pop;
  logic        rsp_empty;
  logic [32:0] rsp_rdata;

  vtu_ahb #(
    .SPILL_ENTRIES (SPILL_ENTRIES)
  ) u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_srst_n   (ahb_srst_n),
    .both_rst_n   (both_rst_ahb_n),
    .core_rst_ahb (core_rst_ahb),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .cmd_push     (cmd_push),
    .cmd_data     (cmd_wdata),
    .cmd_full     (cmd_full),
    .cmd_empty    (cmd_empty),
    .rsp_pop      (rsp_pop),
    .rsp_empty    (rsp_empty),
    .rsp_data     (rsp_rdata)
  );

  // command queue
  logic        cmd_pop;
  logic        cmd_flush;
  logic        cmd_head_empty;
  logic [47:0] cmd_head;

  assign cmd_flush = !core_srst_n || ahb_rst_core;

  vtu_cdc_fifo #(
    .WIDTH (48)
  ) u_cmd_fifo (
    .test_en (scan_en),
    .wclk    (hclk),
    .wrst_n  (both_rst_ahb_n),
    .push    (cmd_push),
    .wdata   (cmd_wdata),
    .wfull   (cmd_full),
    .wempty  (cmd_empty),
    .rclk    (core_clk),
    .rrst_n  (both_rst_core_n),
    .pop     (cmd_pop),
    .flush   (cmd_flush),
    .rempty  (cmd_head_empty),
    .rdata   (cmd_head)
  );

  // command router
  logic        hold_valid_q;
  logic [47:0] hold_q;
  logic        hold_clk;
  logic        ig_deliver;
  logic        eg_launch;
  logic        eg_free;
  logic        ig_cmd_idle;

  assign ig_deliver = hold_valid_q && !hold_q[46] && ig_cmd_idle && !ahb_rst_core;
  assign eg_launch  = hold_valid_q && hold_q[46] && eg_free && !ahb_rst_core;
  assign cmd_pop    = !cmd_head_empty && !cmd_flush && (!hold_valid_q || ig_deliver || eg_launch);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || ahb_rst_core) begin
      hold_valid_q <= 1'b0;
    end else if (cmd_pop) begin
      hold_valid_q <= 1'b1;
    end else if (ig_deliver || eg_launch) begin
      hold_valid_q <= 1'b0;
    end
  end

  vtu_clkgate u_hold_gate (
    .clk     (core_clk),
    .en      (cmd_pop),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= cmd_head;
  end

  // egress command stages
  logic        eg_cmd1_valid_q;
  logic        eg_cmd2_valid_q;
  logic [46:0] eg_cmd1_q;
  logic [46:0] eg_cmd2_q;
  logic        eg_cmd1_clk;
  logic        eg_cmd2_clk;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n || ahb_rst_core) begin
      eg_cmd1_valid_q <= 1'b0;
      eg_cmd2_valid_q <= 1'b0;
    end else begin
      eg_cmd1_valid_q <= eg_launch;
      eg_cmd2_valid_q <= eg_cmd1_valid_q;
    end
  end

  vtu_clkgate u_eg_cmd1_gate (
    .clk     (core_clk),
    .en      (eg_launch),
    .test_en (scan_en),
    .gclk    (eg_cmd1_clk)
  );

  vtu_clkgate u_eg_cmd2_gate (
    .clk     (core_clk),
    .en      (eg_cmd1_valid_q),
    .test_en (scan_en),
    .gclk    (eg_cmd2_clk)
  );

  always_ff @(posedge eg_cmd1_clk) begin
    eg_cmd1_q <= {hold_q[47], hold_q[45:0]};
  end

  always_ff @(posedge eg_cmd2_clk) begin
    eg_cmd2_q <= eg_cmd1_q;
  end

  // egress busy tracking
  // The egress cmd_idle comes back two stages late, so for four cycles after a launch it still
  // shows the pipe from before the command arrived and is not trusted.
  localparam logic [2:0] EG_IDLE_DELAY = 3'd4;

  logic       eg_busy_q;
  logic [2:0] eg_wait_q;
  logic       eg_idle1_q;
  logic       eg_idle2_q;
  logic       eg_done;

  assign eg_done = eg_wait_q == 3'd0 && eg_idle2_q;
  assign eg_free = !eg_busy_q || eg_done;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      eg_busy_q <= 1'b0;
      eg_wait_q <= '0;
    end else if (eg_launch) begin
      eg_busy_q <= 1'b1;
      eg_wait_q <= EG_IDLE_DELAY;
    end else begin
      if (eg_wait_q != 3'd0) begin
        eg_wait_q <= eg_wait_q - 3'd1;
      end
      if (eg_done) begin
        eg_busy_q <= 1'b0;
      end
    end
  end

  // egress return stages
  logic        eg_cmd_idle;
  logic        eg_rsp_valid;
  logic [31:0] eg_rsp_rdata;
  logic        eg_rsp_epoch;
  logic        eg_rsp1_valid_q;
  logic        eg_rsp2_valid_q;
  logic [32:0] eg_rsp1_q;
  logic [32:0] eg_rsp2_q;
  logic        eg_rsp1_clk;
  logic        eg_rsp2_clk;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      eg_idle1_q      <= 1'b1;
      eg_idle2_q      <= 1'b1;
      eg_rsp1_valid_q <= 1'b0;
      eg_rsp2_valid_q <= 1'b0;
    end else begin
      eg_idle1_q      <= eg_cmd_idle;
      eg_idle2_q      <= eg_idle1_q;
      eg_rsp1_valid_q <= eg_rsp_valid;
      eg_rsp2_valid_q <= eg_rsp1_valid_q;
    end
  end

  vtu_clkgate u_eg_rsp1_gate (
    .clk     (core_clk),
    .en      (eg_rsp_valid),
    .test_en (scan_en),
    .gclk    (eg_rsp1_clk)
  );

  vtu_clkgate u_eg_rsp2_gate (
    .clk     (core_clk),
    .en      (eg_rsp1_valid_q),
    .test_en (scan_en),
    .gclk    (eg_rsp2_clk)
  );

  always_ff @(posedge eg_rsp1_clk) begin
    eg_rsp1_q <= {eg_rsp_epoch, eg_rsp_rdata};
  end

  always_ff @(posedge eg_rsp2_clk) begin
    eg_rsp2_q <= eg_rsp1_q;
  end

  // response queue
  // The bus has one read outstanding at a time, so an ingress and an egress response never
  // arrive in the same cycle.
  logic        ig_rsp_valid;
  logic [31:0] ig_rsp_rdata;
  logic        ig_rsp_epoch;
  logic        rsp_push;
  logic [32:0] rsp_wdata;
  logic        rsp_flush;

  assign rsp_push  = ig_rsp_valid || eg_rsp2_valid_q;
  assign rsp_wdata = ig_rsp_valid ? {ig_rsp_epoch, ig_rsp_rdata} : eg_rsp2_q;
  assign rsp_flush = !ahb_srst_n || core_rst_ahb;

  // verilator lint_off PINCONNECTEMPTY
  vtu_cdc_fifo #(
    .WIDTH (33)
  ) u_rsp_fifo (
    .test_en (scan_en),
    .wclk    (core_clk),
    .wrst_n  (both_rst_core_n),
    .push    (rsp_push),
    .wdata   (rsp_wdata),
    .wfull   (),
    .wempty  (),
    .rclk    (hclk),
    .rrst_n  (both_rst_ahb_n),
    .pop     (rsp_pop),
    .flush   (rsp_flush),
    .rempty  (rsp_empty),
    .rdata   (rsp_rdata)
  );
  // verilator lint_on PINCONNECTEMPTY

  // lookup pipelines
  vtu_pipe #(
    .SPILL_ENTRIES (SPILL_ENTRIES)
  ) u_ig (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .arst_n        (core_arst_n),
    .ahb_rst       (ahb_rst_core),
    .scan_en       (scan_en),
    .key_valid     (ig_key_valid),
    .key_port      (ig_key_port),
    .key_da        (ig_key_da),
    .key_sa        (ig_key_sa),
    .key_outer     (ig_key_outer),
    .key_inner     (ig_key_inner),
    .key_etype     (ig_key_etype),
    .act_valid     (ig_act_valid),
    .act_hit       (ig_act_hit),
    .act_op        (ig_act_op),
    .act_tpid      (ig_act_tpid),
    .act_outer_tci (ig_act_outer_tci),
    .act_inner_tci (ig_act_inner_tci),
    .act_pcp       (ig_act_pcp),
    .act_ptr       (ig_act_ptr),
    .cmd_valid     (ig_deliver),
    .cmd_write     (hold_q[45]),
    .cmd_addr      (hold_q[44:32]),
    .cmd_wdata     (hold_q[31:0]),
    .cmd_epoch     (hold_q[47]),
    .cmd_idle      (ig_cmd_idle),
    .rsp_valid     (ig_rsp_valid),
    .rsp_rdata     (ig_rsp_rdata),
    .rsp_epoch     (ig_rsp_epoch)
  );

  vtu_pipe #(
    .SPILL_ENTRIES (SPILL_ENTRIES)
  ) u_eg (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .arst_n        (core_arst_n),
    .ahb_rst       (ahb_rst_core),
    .scan_en       (scan_en),
    .key_valid     (eg_key_valid),
    .key_port      (eg_key_port),
    .key_da        (eg_key_da),
    .key_sa        (eg_key_sa),
    .key_outer     (eg_key_outer),
    .key_inner     (eg_key_inner),
    .key_etype     (eg_key_etype),
    .act_valid     (eg_act_valid),
    .act_hit       (eg_act_hit),
    .act_op        (eg_act_op),
    .act_tpid      (eg_act_tpid),
    .act_outer_tci (eg_act_outer_tci),
    .act_inner_tci (eg_act_inner_tci),
    .act_pcp       (eg_act_pcp),
    .act_ptr       (eg_act_ptr),
    .cmd_valid     (eg_cmd2_valid_q),
    .cmd_write     (eg_cmd2_q[45]),
    .cmd_addr      (eg_cmd2_q[44:32]),
    .cmd_wdata     (eg_cmd2_q[31:0]),
    .cmd_epoch     (eg_cmd2_q[46]),
    .cmd_idle      (eg_cmd_idle),
    .rsp_valid     (eg_rsp_valid),
    .rsp_rdata     (eg_rsp_rdata),
    .rsp_epoch     (eg_rsp_epoch)
  );

endmodule
