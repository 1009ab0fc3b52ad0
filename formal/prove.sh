#!/usr/bin/env bash
# usage: formal/prove.sh UNIT MUTANT OUT_DIR [SECONDS] [ENGINE]
set -euo pipefail

unit=$1
mutant=$2
out=$(realpath -m "$3")
seconds=${4:-36000}
engine=${5:-pdr}
root=$(cd "$(dirname "$0")/.." && pwd)

rtl_files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

rm -rf "$out"
mkdir -p "$out"
python3 "$root/formal/plant.py" "$root/rtl" "$out/rtl_mutant" "$mutant"

# table command unit alone, the mutant under its own name
tcmd_copy() {
  local name=$1 file=$2 top=$3
  echo "read_verilog -sv $root/formal/cells.v"
  echo "read_slang --top $top --ignore-assertions $(dirname "$file")/vtu_clkgate.sv $file"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "rename $top $name"
  echo "design -stash $name"
}

# the whole block, cut where the unit says
vtu_copy() {
  local name=$1 folder=$2
  echo "read_verilog -sv $root/formal/cells.v"
  echo "read_slang --top vtu --ignore-assertions $(for f in $rtl_files; do printf '%s ' "$folder/$(basename "$f")"; done)"
  echo "hierarchy -top vtu"
  echo "proc"
  echo "flatten"
  case $unit in
    command_path|joined)
      # cut between each table command unit and its tables: read data shared, table inputs compared
      for pipe in u_ig u_eg; do
        for signal in tpid_rdata root_rdata l2_rdata spill_rdata l3_rdata lane_rdata profile_rdata \
            ctrl_enable_rdata ctrl_pointer_rdata action_rdata pcp_rdata; do
          echo "expose -input w:$pipe.u_tcmd.$signal"
        done
        for signal in command_write narrow_data wide_data spill_value spill_mask spill_priority \
            spill_pointer spill_valid tpid_index l2_index spill_index spill_word profile_index \
            pcp_index sram_index lane_select tpid_write root_write l2_write spill_write l3_access \
            lane_access profile_write ctrl_write action_access pcp_write; do
          echo "expose w:$pipe.u_tcmd.$signal"
        done
        echo "expose w:$pipe.srst_n w:$pipe.arst_n"
      done
      ;;
    slave)
      # the bus slave and the read side of the response queue: the command queue and the whole
      # core side are cut away, what they drive is shared and what they read is compared
      for signal in cmd_full cmd_empty rsp_push rsp_wdata; do
        echo "expose -input w:$signal"
      done
      echo "expose w:cmd_push w:cmd_wdata w:both_rst_ahb_n w:both_rst_core_n w:core_srst_n w:core_arst_n w:ahb_rst_core"
      ;;
  esac
  echo "delete -port w:ig_act_* w:eg_act_*"
  echo "opt_clean"
  echo "rename vtu $name"
  echo "design -stash $name"
}

{
  case $unit in
    tcmd)
      tcmd_copy gold "$root/rtl/vtu_tcmd.sv" vtu_tcmd
      tcmd_copy gate "$out/rtl_mutant/vtu_tcmd.sv" vtu_tcmd_mutant
      rules=tcmd_rules
      ;;
    joined)
      vtu_copy gold "$root/rtl"
      vtu_copy gate "$out/rtl_mutant"
      rules=join_rules
      ;;
    *)
      vtu_copy gold "$root/rtl"
      vtu_copy gate "$out/rtl_mutant"
      rules=vtu_rules
      ;;
  esac
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten -make_assert -make_outputs gold gate miter"
  if [ "$unit" = joined ]; then
    # the signals of the properties that each copy was proved to keep alone
    for copy in gold gate; do
      echo "expose miter/w:$copy.u_ahb.phase_q miter/w:$copy.u_ahb.rsp_valid_q miter/w:$copy.u_ahb.rsp_q miter/w:$copy.u_ahb.epoch_q"
    done
    echo "expose miter/w:gold.u_both_rst_ahb.stage1_q miter/w:gold.u_both_rst_ahb.stage2_q miter/w:gold.u_ahb.cmd_valid_q"
    echo "expose miter/w:gold.u_cmd_fifo.rptr_q miter/w:gold.u_rsp_fifo.wptr_q"
  fi
  echo "read_verilog -sv -formal -I $root/formal $root/formal/$rules.sv"
  echo "hierarchy -top $rules"
  echo "proc"
  echo "flatten"
  echo "setundef -undriven -anyseq"
  echo "opt_clean"
  echo "setundef -zero -init"
  echo "stat"
  echo "write_rtlil $out/model.il"
} > "$out/model.ys"

yosys -q -l "$out/model.log" "$out/model.ys" > /dev/null

# one global step is any instant: each clock and reset is an input, every flip-flop and latch
# takes its clock edge from the step before
cat > "$out/aiger.ys" <<YS
read_rtlil $out/model.il
hierarchy -top $rules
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

# signal correspondence merges what the two copies share, then property directed reachability
# decides the rest; the last outputs of the model are the rules, kept as constraints
cd "$out"
timeout $((seconds + 600)) yosys-abc -c "read_aiger model.aig; print_stats; scorr -c; print_stats; fold; strash; \
  write_aiger folded.aig; $engine -T $seconds; print_stats; write_cex -a counterexample.aiw" > proof.log 2>&1 || true

# The engine leaves a model undecided when signal correspondence has already merged both copies
# at every compared signal, so a folded model with no latch and a constant false output passes.
read -r _ _ _ latches outputs gates rest < <(head -1 folded.aig)
if [ "$latches $outputs $gates" = "0 1 0" ] && [ -z "$rest" ] && [ "$(sed -n 2p folded.aig)" = 0 ]; then
  printf "\n%s\n" "Property proved by signal correspondence: the compared signals of both copies merged" >> proof.log
fi
grep -E 'Invariant F|Property proved|was asserted|UNDECIDED|Reached timeout' proof.log | tail -3
grep -q '^Property proved' proof.log
