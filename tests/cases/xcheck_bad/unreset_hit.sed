/if (!arst_n) begin/,/end else begin/{/act_hit <= 1'b0;/d}
