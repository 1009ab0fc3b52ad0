#!/usr/bin/env bash
# usage: tools/mutant_equiv.sh MUTANT OUT_DIR
# the table command unit against a copy with a mutant of formal/plant.py, in eqcheck's reset
# mode; its job keys hold inputs only constant, so the router's rule (a command only for an
# idle unit) can't be given, and the check is expected to end NOT-EQUIVALENT
set -euo pipefail

mutant=$1
out=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

rm -rf "$out"
mkdir -p "$out/in"
python3 "$root/formal/plant.py" "$root/rtl" "$out/in/rtl" "$mutant"
cp "$library" "$out/in/cells.lib"

cd "$out"
gatesyn ref --top vtu_tcmd --lib in/cells.lib -o in/golden.v in/rtl/vtu_clkgate.sv in/rtl/vtu_tcmd.sv \
  > ref.log 2>&1
gatesyn --top vtu_tcmd_mutant --lib in/cells.lib --same-polarity --threads 2 -o in/candidate.v \
  in/rtl/vtu_clkgate.sv in/rtl/vtu_tcmd.sv > synth.log 2>&1

cat > job.yaml <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: 'vtu_tcmd'
verilog_design2_top: 'vtu_tcmd_mutant'
liberty_files: ['in/cells.lib']
mode: reset
reset: {srst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
clock_gates: as_enables
report_json: report.json
log_file: eq.log
threads: 2
budget_wall_s: 600
JOB

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Found difference for PO|Verdict' eq.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
exit $status
