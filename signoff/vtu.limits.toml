kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# clocks, scan shift and stuck-at capture at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# key and action buses
[[timing.port]]
name = ["ig_key_*", "eg_key_*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["ig_act_*", "eg_act_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in every mode, and all other ports in shift and capture
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput, 125 M lookups/s in each direction
[[goal]]
figure = "lookups_mps"
value = "min(bench_ig_lookups_per_cycle, bench_eg_lookups_per_cycle) * 1000 / period_core_clk_ns"
min = 125

# fixed latency from key pin to action pin
[[goal]]
figure = "bench_latency_cycles"
max = 11

# outline fixed at RTL freeze: 56% utilization of the scan-replaced cells and the SRAMs
# at 1.6:1, die 3360.00 x 2109.24 um
[[goal]]
figure = "die_area_um2"
min = 7087000
max = 7087100
