module vtu_rules (
  input core_clk,
  input hclk,
  input core_rst_n,
  input hresetn
);

  miter u_miter (
    .in_core_clk   (core_clk),
    .in_hclk       (hclk),
    .in_core_rst_n (core_rst_n),
    .in_hresetn    (hresetn),
    .in_scan_en    (1'b0),
    .in_scan_mode  (1'b0)
  );

`include "rules.svh"

endmodule
