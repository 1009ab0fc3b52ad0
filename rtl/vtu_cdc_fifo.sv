module vtu_cdc_fifo #(
  parameter int WIDTH = 48
) (
  input  logic             test_en,

  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  output logic             wempty,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             pop,
  input  logic             flush,
  output logic             rempty,
  output logic [WIDTH-1:0] rdata
);

  logic [2:0] wptr_q;
  logic [2:0] wptr_bin;
  logic [2:0] wptr_next;
  logic [2:0] rptr_q;
  logic [2:0] rptr_bin;
  logic [2:0] rptr_next;
  logic [2:0] wptr_sync;
  logic [2:0] rptr_sync;
  logic       write;
  logic       advance;

  logic [WIDTH-1:0] entry_data [4];

  // write side
  assign wfull  = wptr_q == {~rptr_sync[2:1], rptr_sync[0]};
  assign wempty = wptr_q == rptr_sync;
  assign write  = push && !wfull;

  assign wptr_bin  = {wptr_q[2], wptr_q[2] ^ wptr_q[1], wptr_q[2] ^ wptr_q[1] ^ wptr_q[0]};
  assign wptr_next = (wptr_bin + 3'd1) ^ ((wptr_bin + 3'd1) >> 1);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr_q <= '0;
    end else if (write) begin
      wptr_q <= wptr_next;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] data_q;

    vtu_clkgate u_gate (
      .clk     (wclk),
      .en      (write && wptr_bin[1:0] == 2'(entry)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= wdata;
    end

    assign entry_data[entry] = data_q;
  end

  // read side
  assign rempty  = rptr_q == wptr_sync;
  assign advance = (pop || flush) && !rempty;

  assign rptr_bin  = {rptr_q[2], rptr_q[2] ^ rptr_q[1], rptr_q[2] ^ rptr_q[1] ^ rptr_q[0]};
  assign rptr_next = (rptr_bin + 3'd1) ^ ((rptr_bin + 3'd1) >> 1);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr_q <= '0;
    end else if (advance) begin
      rptr_q <= rptr_next;
    end
  end

  // an entry is read only after its pointer has crossed, so the mux needs no synchronizer
  assign rdata = entry_data[rptr_bin[1:0]];

  // pointer crossings
  vtu_sync #(.WIDTH(3)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wptr_q),
    .q     (wptr_sync)
  );

  vtu_sync #(.WIDTH(3)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rptr_q),
    .q     (rptr_sync)
  );

endmodule
