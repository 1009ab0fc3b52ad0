module vtu_ahb #(
  parameter int SPILL_ENTRIES = 20
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_srst_n,
  input  logic        both_rst_n,
  input  logic        core_rst_ahb,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        cmd_push,
  output logic [47:0] cmd_data,
  input  logic        cmd_full,
  input  logic        cmd_empty,

  output logic        rsp_pop,
  input  logic        rsp_empty,
  input  logic [32:0] rsp_data
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    STATUS_READ,
    WRITE,
    READ_QUEUE,
    READ_WAIT,
    READ_LAST
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_d;
  phase_t      phase_taken;
  phase_t      phase_next;
  logic        dir_q;
  logic        write_q;
  logic [12:0] word_q;
  logic [31:0] rdata_q;
  logic [31:0] rdata_d;
  logic [2:0]  start_count_q;
  logic        epoch_q;
  logic        cmd_valid_q;
  logic [47:0] cmd_q;
  logic        cmd_clk;
  logic        rsp_valid_q;
  logic [32:0] rsp_q;
  logic        rsp_clk;

  logic [12:0] word;
  logic        mapped;
  logic        is_status;
  logic        bad_access;
  logic        accept;
  logic        started;
  logic        cmd_load;
  logic        load_ok;
  logic        rsp_current;

  // address decode
  assign word = haddr[14:2];

  always_comb begin
    if (word[12:10] != 3'd0) begin
      mapped = word[12:10] != 3'd7;
    end else if (word[9:8] != 2'd0) begin
      mapped = word[9:4] < 6'(16 + SPILL_ENTRIES) && word[3:0] <= 4'd10;
    end else if (word[7]) begin
      mapped = 1'b1;
    end else begin
      mapped = word[6:0] <= 7'd1
            || (word[6:0] >= 7'd4 && word[6:0] <= 7'd8)
            || (word[6:0] >= 7'd16 && word[6:0] <= 7'd39);
    end
  end

  assign is_status  = word == 13'd1;
  assign bad_access = hsize != 3'd2
                   || haddr[1:0] != 2'd0
                   || !mapped
                   || (is_status && hwrite)
                   || (!is_status && core_rst_ahb);

  always_comb begin
    if (bad_access) begin
      phase_taken = ERROR_FIRST;
    end else if (is_status) begin
      phase_taken = STATUS_READ;
    end else if (hwrite) begin
      phase_taken = WRITE;
    end else begin
      phase_taken = READ_QUEUE;
    end
  end

  assign accept     = hsel && htrans[1] && hready;
  assign phase_next = accept ? phase_taken : IDLE;

  // Core register accesses are taken into the command register from edge H9 after reset,
  // so that the core side has stopped discarding before the first command reaches it.
  always_ff @(posedge hclk) begin
    if (!ahb_srst_n) begin
      start_count_q <= '0;
    end else if (!started) begin
      start_count_q <= start_count_q + 3'd1;
    end
  end

  assign started = start_count_q == 3'd7;

  // epoch, toggled once after each bus reset
  always_ff @(posedge hclk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      epoch_q <= 1'b0;
    end else if (ahb_srst_n && start_count_q == 3'd0) begin
      epoch_q <= !epoch_q;
    end
  end

  // data phase
  assign load_ok     = started && !core_rst_ahb && (!cmd_valid_q || !cmd_full);
  assign cmd_load    = (phase_q == WRITE || phase_q == READ_QUEUE) && load_ok;
  assign rsp_current = rsp_valid_q && rsp_q[32] == epoch_q;

  always_comb begin
    phase_d = phase_q;
    case (phase_q)
      ERROR_FIRST: begin
        phase_d = ERROR_LAST;
      end
      WRITE: begin
        if (core_rst_ahb) begin
          phase_d = ERROR_FIRST;
        end else if (load_ok) begin
          phase_d = phase_next;
        end
      end
      READ_QUEUE: begin
        if (core_rst_ahb) begin
          phase_d = ERROR_FIRST;
        end else if (load_ok) begin
          phase_d = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (core_rst_ahb) begin
          phase_d = ERROR_FIRST;
        end else if (rsp_current) begin
          phase_d = READ_LAST;
        end
      end
      default: begin
        phase_d = phase_next;
      end
    endcase
  end

  always_comb begin
    rdata_d = '0;
    if (phase_d == STATUS_READ) begin
      rdata_d = {30'd0, cmd_empty && !cmd_valid_q, core_rst_ahb};
    end else if (phase_d == READ_LAST) begin
      rdata_d = rsp_q[31:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_q <= IDLE;
      rdata_q <= '0;
    end else begin
      phase_q <= phase_d;
      rdata_q <= rdata_d;
    end
  end

  // The captured address has no reset, so that hresetn falling during a load can never
  // change the command half way.
  always_ff @(posedge hclk) begin
    if (accept && hreadyout) begin
      dir_q   <= haddr[15];
      write_q <= hwrite;
      word_q  <= word;
    end
  end

  assign hreadyout = !(phase_q == ERROR_FIRST
                    || phase_q == READ_QUEUE
                    || phase_q == READ_WAIT
                    || (phase_q == WRITE && !load_ok));
  assign hresp     = phase_q == ERROR_FIRST || phase_q == ERROR_LAST;
  assign hrdata    = rdata_q;

  // command register
  always_ff @(posedge hclk) begin
    if (!ahb_srst_n || core_rst_ahb) begin
      cmd_valid_q <= 1'b0;
    end else if (cmd_load) begin
      cmd_valid_q <= 1'b1;
    end else if (cmd_push) begin
      cmd_valid_q <= 1'b0;
    end
  end

  vtu_clkgate u_cmd_gate (
    .clk     (hclk),
    .en      (cmd_load),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_q <= {epoch_q, dir_q, write_q, word_q, write_q ? hwdata : 32'd0};
  end

  assign cmd_push = cmd_valid_q && !cmd_full;
  assign cmd_data = cmd_q;

  // response register
  // Every response is popped at once. Only the one that a waiting read of the current epoch
  // expects is used, so a late response can never answer a later read.
  assign rsp_pop = !rsp_empty;

  always_ff @(posedge hclk) begin
    if (!ahb_srst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_pop;
    end
  end

  vtu_clkgate u_rsp_gate (
    .clk     (hclk),
    .en      (rsp_pop),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_q <= rsp_data;
  end

endmodule
