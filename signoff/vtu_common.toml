# Sign-off configuration of vtu shared by the main run (vtu.toml), the run with the
# kit's whole DRC deck (vtu_drc_full.toml) and the idle power run (vtu_idle.toml).
design = "design.json"

[vars]
layout = "build/layout/vtu_final"

[files]
synth = "build/synth/vtu.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vtu_capture.sdc"]

# The bus reset is released on an hclk edge, so it takes the budget of the other AHB inputs.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 5.0]

# AHB-Lite: the slave treats a SEQ transfer as a NONSEQ one, so only htrans[1] separates a
# transfer from IDLE and BUSY
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave needs only htrans[1]; SEQ and NONSEQ transfers are handled alike"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The layout is made with the kit's own LEF views. Their TopVia1 rule keeps the Metal5 and
# TopMetal1 enclosures of the kit's design rules, which the flow's copy of the views leaves out.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first placement"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "asynchronous core reset into the reset synchronizers of both domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb_rst_core_rst.*", "u_both_rst_core.*"]
reason = "the bus reset into the core_clk reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wptr_q", "u_cmd_fifo.rptr_q", "u_rsp_fifo.wptr_q", "u_rsp_fifo.rptr_q"]
reason = "Gray queue pointers, one bit changes at a time, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_entry*.data_q"]
gated_by = ["u_cmd_fifo.u_wptr_sync.stage2_q"]
reason = "command queue entries are read through a mux that the read pointer selects, and the read pointer advances only up to the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_rsp_fifo.g_entry*.data_q"]
gated_by = ["u_rsp_fifo.u_wptr_sync.stage2_q"]
reason = "response queue entries are read through a mux that the read pointer selects, and the read pointer advances only up to the synchronized write pointer"

# In capture the reset synchronizers are bypassed and both reset pins are test inputs. The
# tester drives them, like scan_en, in its 40 ns cycle against core_clk, and the SDC of the
# mode times their paths to the hclk registers as synchronous paths, because the tester
# gives both clocks the same edges at 25 MHz.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "hresetn"]
reason = "capture bypasses the reset synchronizers; the tester drives both reset pins in its own cycle against core_clk, and the capture SDC times them to the hclk registers as synchronous paths of the same 40 ns tester cycle"
