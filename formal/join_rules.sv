module join_rules (
  input core_clk,
  input hclk,
  input core_rst_n,
  input hresetn
);

  localparam [2:0] READ_WAIT = 3'd6;

  wire [2:0]  design_phase;
  wire        design_response_valid;
  wire [32:0] design_response;
  wire        design_epoch;
  wire        design_release_first;
  wire        design_release_second;
  wire        design_command_valid;
  wire [2:0]  design_command_read_pointer;
  wire [2:0]  design_response_write_pointer;
  wire [2:0]  mutant_phase;
  wire        mutant_response_valid;
  wire [32:0] mutant_response;
  wire        mutant_epoch;

  miter u_miter (
    .in_core_clk                      (core_clk),
    .in_hclk                          (hclk),
    .in_core_rst_n                    (core_rst_n),
    .in_hresetn                       (hresetn),
    .in_scan_en                       (1'b0),
    .in_scan_mode                     (1'b0),
    .\gold.u_ahb.phase_q              (design_phase),
    .\gold.u_ahb.rsp_valid_q          (design_response_valid),
    .\gold.u_ahb.rsp_q                (design_response),
    .\gold.u_ahb.epoch_q              (design_epoch),
    .\gold.u_both_rst_ahb.stage1_q    (design_release_first),
    .\gold.u_both_rst_ahb.stage2_q    (design_release_second),
    .\gold.u_ahb.cmd_valid_q          (design_command_valid),
    .\gold.u_cmd_fifo.rptr_q          (design_command_read_pointer),
    .\gold.u_rsp_fifo.wptr_q          (design_response_write_pointer),
    .\gate.u_ahb.phase_q              (mutant_phase),
    .\gate.u_ahb.rsp_valid_q          (mutant_response_valid),
    .\gate.u_ahb.rsp_q                (mutant_response),
    .\gate.u_ahb.epoch_q              (mutant_epoch)
  );

`include "rules.svh"

  // proved on each copy alone under the same rules, so assuming them drops no trace of the pair
  always @* begin
    assume (design_phase != READ_WAIT || !design_response_valid || design_response[32] == design_epoch);
    assume (mutant_phase != READ_WAIT || !mutant_response_valid || mutant_response[32] == mutant_epoch);
    assume (!design_release_first || design_release_second
         || (!design_command_valid && design_command_read_pointer == 3'd0 && design_response_write_pointer == 3'd0));
  end

endmodule
