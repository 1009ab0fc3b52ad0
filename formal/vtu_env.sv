module vtu_env (
  input core_clk,
  input hclk,
  input core_rst_n,
  input hresetn
);

`include "rules.svh"

endmodule
