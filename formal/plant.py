#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


def edit(text, old, new, count=1, regex=False):
    found = len(re.findall(old, text)) if regex else text.count(old)
    if found != count:
        sys.exit(f"plant: expected {count} of {old!r}, found {found}")
    return re.sub(old, new, text) if regex else text.replace(old, new)


def module_copy(text, name):
    return edit(text, f"module {name} ", f"module {name}_mutant ")


def read(folder, name):
    return (folder / f"{name}.sv").read_text()


def write(folder, name, text):
    (folder / f"{name}.sv").write_text(text)


def rst_sync_stuck(folder):
    sync = module_copy(read(folder, "vtu_rst_sync"), "vtu_rst_sync")
    sync = edit(sync, "stage2_q <= stage1_q;", "stage2_q <= 1'b1;")
    write(folder, "vtu_rst_sync", read(folder, "vtu_rst_sync") + "\n" + sync)
    top = edit(read(folder, "vtu"), "vtu_rst_sync u_both_rst_ahb (", "vtu_rst_sync_mutant u_both_rst_ahb (")
    write(folder, "vtu", top)


def sync_unreset(folder, stages):
    sync = module_copy(read(folder, "vtu_sync"), "vtu_sync")
    for stage in stages:
        sync = edit(sync, f"      {stage} <= '0;\n", "")
        source = "d" if stage == "stage1_q" else "stage1_q"
        sync = edit(sync, f"      {stage} <= {source};\n", "")
        sync = edit(sync, "  assign q", f"  always_ff @(posedge clk) begin\n    {stage} <= {source};\n  end\n\n  assign q")
    write(folder, "vtu_sync", read(folder, "vtu_sync") + "\n" + sync)
    fifo = module_copy(read(folder, "vtu_cdc_fifo"), "vtu_cdc_fifo")
    fifo = edit(fifo, "vtu_sync #(.WIDTH(3)) u_wptr_sync", "vtu_sync_mutant #(.WIDTH(3)) u_wptr_sync")
    write(folder, "vtu_cdc_fifo", read(folder, "vtu_cdc_fifo") + "\n" + fifo)
    top = edit(read(folder, "vtu"), r"vtu_cdc_fifo(\s*#\(\s*\.WIDTH \(33\)\s*\)\s*u_rsp_fifo \()",
               r"vtu_cdc_fifo_mutant\1", regex=True)
    write(folder, "vtu", top)


def stage_now(folder, old, new):
    tcmd = module_copy(read(folder, "vtu_tcmd"), "vtu_tcmd")
    tcmd = edit(tcmd, old, new)
    write(folder, "vtu_tcmd", read(folder, "vtu_tcmd") + "\n" + tcmd)
    pipe = module_copy(read(folder, "vtu_pipe"), "vtu_pipe")
    pipe = edit(pipe, "  vtu_tcmd u_tcmd (", "  vtu_tcmd_mutant u_tcmd (")
    write(folder, "vtu_pipe", read(folder, "vtu_pipe") + "\n" + pipe)
    top = edit(read(folder, "vtu"), r"vtu_pipe(\s*#\(\s*\.SPILL_ENTRIES \(SPILL_ENTRIES\)\s*\)\s*u_ig \()",
               r"vtu_pipe_mutant\1", regex=True)
    write(folder, "vtu", top)


MUTANTS = {
    # survivors of the mutation check
    "10": lambda f: rst_sync_stuck(f),
    "13": lambda f: sync_unreset(f, ["stage2_q"]),
    "108": lambda f: stage_now(f, "assign stage_now = pending && staged && !ahb_rst;",
                               "assign stage_now = pending && staged;"),
    # failing copies, which change the ports
    "bad_stage": lambda f: stage_now(f, "assign stage_now = pending && staged && !ahb_rst;",
                                     "assign stage_now = pending && !ahb_rst;"),
    "bad_return": lambda f: write(f, "vtu_tcmd", edit(read(f, "vtu_tcmd"), "rsp_epoch <= epoch;", "rsp_epoch <= !epoch;")),
    "bad_rptr": lambda f: write(f, "vtu_cdc_fifo", edit(read(f, "vtu_cdc_fifo"),
                                                        "  always_ff @(posedge rclk or negedge rrst_n) begin\n    if (!rrst_n) begin\n"
                                                        "      rptr_q <= '0;\n    end else if (advance) begin",
                                                        "  always_ff @(posedge rclk) begin\n    if (advance) begin")),
    "bad_epoch": lambda f: write(f, "vtu_ahb", edit(read(f, "vtu_ahb"), "rsp_q[32] == epoch_q", "rsp_q[32] != epoch_q")),
    "bad_join": lambda f: (rst_sync_stuck(f), write(f, "vtu_ahb", edit(read(f, "vtu_ahb"),
                           "cmd_empty && !cmd_valid_q, core_rst_ahb}", "cmd_empty && !cmd_valid_q, !core_rst_ahb}"))),
}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[3] not in MUTANTS and sys.argv[3] != "none":
        sys.exit(f"usage: plant.py RTL_DIR OUT_DIR {'|'.join(MUTANTS)}")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    if sys.argv[3] != "none":
        MUTANTS[sys.argv[3]](target)
