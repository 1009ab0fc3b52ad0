# register clock skew, at every corner
set skew_limit 0.20

# SRAM clock lead over the core_clk register mean
# The tree loop adds sg13g2_buf_4 delay buffers to a half's SRAM branch until the mean
# lead of its six SRAMs is at most 1.08 ns. One buffer took 0.22 ns at the slow corner on
# the loop's placement estimate in run r06, so a half's mean lands between 0.86 and
# 1.08 ns, and a single SRAM stands within 0.01 ns of its half's mean.
set sram_count 12
set lead_corner slow
set lead_target 1.0
set lead_below 0.15
set lead_above 0.09
