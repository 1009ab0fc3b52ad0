#!/usr/bin/env bash
# usage: formal/epoch.sh RATIO|DRAIN|FLUSH|CONSISTENT|EPOCH|RELEASE none|MUTANT OUT_DIR [SECONDS] [spoiled|-] [ENGINE]
set -euo pipefail

property=$1
design=$2
out=$(realpath -m "$3")
seconds=${4:-36000}
spoiled=${5:--}
engine=${6:-pdr}
root=$(cd "$(dirname "$0")/.." && pwd)

# the lemma that CONSISTENT assumes at the rise of hresetn stands in for the reset lengths
case $property in
  RATIO|DRAIN|FLUSH|EPOCH|RELEASE) defines="-D$property" ;;
  CONSISTENT) defines="-DCONSISTENT -DNO_RESET_LENGTH" ;;
  *) echo "epoch.sh: no property $property"; exit 2 ;;
esac

case $spoiled in
  -) ;;
  spoiled) defines="$defines -DSPOILED" ;;
  *) echo "epoch.sh: the fifth argument can only be spoiled"; exit 2 ;;
esac

rtl_files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

rm -rf "$out"
mkdir -p "$out"
python3 "$root/formal/plant.py" "$root/rtl" "$out/rtl" "$design"

# the tables are cut away as for the command path: their read data are free inputs
{
  echo "read_verilog -sv $root/formal/cells.v"
  echo "read_slang --top vtu --ignore-assertions $(for f in $rtl_files; do printf '%s ' "$out/rtl/$(basename "$f")"; done)"
  echo "hierarchy -top vtu"
  echo "proc"
  echo "flatten"
  for pipe in u_ig u_eg; do
    for signal in tpid_rdata root_rdata l2_rdata spill_rdata l3_rdata lane_rdata profile_rdata \
        ctrl_enable_rdata ctrl_pointer_rdata action_rdata pcp_rdata; do
      echo "expose -input w:$pipe.u_tcmd.$signal"
    done
  done
  # which table a command reaches, and so how long it takes, is free as well, so that no address bit
  # reaches the control of the command path
  for pipe in u_ig u_eg; do
    echo "expose -input w:$pipe.u_tcmd.decoded_finish w:$pipe.u_tcmd.decoded_wide w:$pipe.u_tcmd.decoded_commit"
  done
  echo "expose w:u_ahb.phase_q w:u_ahb.rsp_valid_q w:u_ahb.rsp_q w:u_ahb.epoch_q w:u_ahb.start_count_q w:ahb_srst_n"
  echo "expose w:u_both_rst_ahb.stage1_q w:u_both_rst_ahb.stage2_q w:u_ahb.cmd_valid_q w:u_ahb.cmd_q"
  for fifo in u_cmd_fifo u_rsp_fifo; do
    echo "expose w:$fifo.wptr_q w:$fifo.rptr_q w:$fifo.u_wptr_sync.stage1_q w:$fifo.u_wptr_sync.stage2_q"
    echo "expose w:$fifo.u_rptr_sync.stage1_q w:$fifo.u_rptr_sync.stage2_q w:$fifo.g_entry?0?.data_q"
    echo "expose w:$fifo.g_entry?1?.data_q w:$fifo.g_entry?2?.data_q w:$fifo.g_entry?3?.data_q"
  done
  echo "expose w:hold_valid_q w:hold_q w:eg_cmd1_valid_q w:eg_cmd2_valid_q w:eg_cmd1_q w:eg_cmd2_q"
  for pipe in u_ig u_eg; do
    echo "expose w:$pipe.u_tcmd.pending w:$pipe.u_tcmd.token w:$pipe.u_tcmd.epoch w:$pipe.u_tcmd.rsp_valid w:$pipe.u_tcmd.rsp_epoch"
  done
  echo "expose w:eg_rsp1_valid_q w:eg_rsp2_valid_q w:eg_rsp1_q w:eg_rsp2_q"
  echo "opt_clean"
  echo "read_verilog -sv -formal $defines -I $root/formal $root/formal/epoch_rules.sv"
  echo "hierarchy -top epoch_rules"
  echo "proc"
  echo "flatten"
  echo "setundef -undriven -anyseq"
  echo "opt_clean"
  echo "setundef -zero -init"
  echo "stat"
  echo "write_rtlil $out/model.il"
} > "$out/model.ys"
yosys -q -l "$out/model.log" "$out/model.ys" > /dev/null

cat > "$out/aiger.ys" <<YS
read_rtlil $out/model.il
hierarchy -top epoch_rules
proc
flatten
clk2fflogic
setundef -undriven -anyseq
opt -full
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $out/model.aig
YS
yosys -q -l "$out/aiger.log" "$out/aiger.ys" > /dev/null

# only the cone of the property is kept, the rules stay as constraints
cd "$out"
timeout $((seconds + 600)) yosys-abc -c "read_aiger model.aig; print_stats; scorr -c; fold; strash; scleanup; print_stats; \
  $engine -T $seconds; print_stats; write_cex -a counterexample.aiw" > proof.log 2>&1 || true
grep -E 'Invariant F|Property proved|was asserted|UNDECIDED|Reached timeout' proof.log | tail -3
grep -q '^Property proved' proof.log
