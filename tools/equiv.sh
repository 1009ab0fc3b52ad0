#!/usr/bin/env bash
# words: synth=CMD check=CMD top=NAME work=DIR netlist=FILE libs="FILES" clocks="NAMES"
# [held="NAME=0|1 .."] [removed="PORTS"] [stages=DIR] [threads=N] [wall=SECONDS], then the RTL files
set -euo pipefail

# Any failure of this script itself ends with 5, as the checker does when it cannot run, so
# that it is never taken for the checker's 1 (not equivalent).
trap 'exit 5' ERR

declare -A setting=([held]="" [removed]="" [stages]="" [threads]=8 [wall]=1200)
rtl_files=()
for word in "$@"; do
    if [[ $word =~ ^([a-z_]+)=(.*)$ ]]; then
        setting[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    else
        rtl_files+=("$word")
    fi
done
for key in synth check top work netlist libs clocks; do
    if [[ -z ${setting[$key]:-} ]]; then
        echo "equiv: no $key= given" >&2
        exit 5
    fi
done
if ((${#rtl_files[@]} == 0)); then
    echo "equiv: no RTL files given" >&2
    exit 5
fi
for file in "${setting[netlist]}" "${rtl_files[@]}" ${setting[libs]}; do
    if [[ ! -f $file ]]; then
        echo "equiv: $file is missing" >&2
        exit 5
    fi
done
if [[ -n ${setting[stages]} && ! -d ${setting[stages]} ]]; then
    echo "equiv: no synthesis stages in ${setting[stages]}, run the synthesis first or give stages=" >&2
    exit 5
fi

joined() {
    local text=$1
    shift
    for item in "$@"; do
        text+=", $item"
    done
    echo "$text"
}

quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    echo "[$(joined "${items[@]}")]"
}

# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the resolved work folder and reads its inputs from in/ below it.
mkdir -p "${setting[work]}"
work=$(realpath "${setting[work]}")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/check.log" "$work/check.out"

libs=()
lib_words=()
for lib in ${setting[libs]}; do
    libs+=("$(realpath "$lib")")
    lib_words+=(--lib "$(realpath "$lib")")
done

# reference from the RTL, less the ports that the netlist copy leaves out
removed_words=()
for port in ${setting[removed]}; do
    removed_words+=(--remove-port "$port")
done
if ! "${setting[synth]}" ref --top "${setting[top]}" "${lib_words[@]}" "${removed_words[@]}" \
        --threads "${setting[threads]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
        "${rtl_files[@]}" > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    echo "equiv: no reference written" >&2
    exit 5
fi

# netlist copy with the removed ports turned into internal wires
python3 - "${setting[netlist]}" "$work/in/netlist.v" ${setting[removed]} <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
head_end = text.index(');') + 2
head, body = text[:head_end], text[head_end:]
for port in ports:
    name = re.escape(port)
    head, count = re.subn(r'(\(\s*)%s\s*,\s*|,\s*%s(?=\s*[,)])' % (name, name), r'\1', head, count=1)
    if count != 1:
        sys.exit('equiv: %s is not a port of %s' % (port, source))
    body, count = re.subn(r'^(\s*)output(\s*\[[^]]*\])?\s+%s\s*;' % name, r'\1wire\2 %s;' % port,
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit('equiv: %s is not an output of %s' % (port, source))
open(target, 'w').write(head + body)
EOF

# job
constants=()
for pair in ${setting[held]}; do
    constants+=("${pair%%=*}: ${pair#*=}")
done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '${setting[top]}'"
    echo "verilog_design2_top: '${setting[top]}'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted ${setting[clocks]})"
    # the clocks are asynchronous, which the control rule cannot take
    echo "control_rule: off"
    if ((${#constants[@]})); then
        echo "constants: {$(joined "${constants[@]}")}"
    fi
    if [[ -n ${setting[stages]} ]]; then
        echo "hints: ['$(realpath "${setting[stages]}")']"
    fi
    echo "budget_wall_s: ${setting[wall]}"
    echo "threads: ${setting[threads]}"
    echo "report_json: report.json"
    echo "log_file: check.log"
} > "$work/job.yaml"

# check
start=$(date +%s)
status=0
(cd "$work" && "${setting[check]}" --config job.yaml) > "$work/check.out" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -E 'Verdict|Found difference|diagnosis: suspect' "$work/check.out" | sed 's/^\(\[[^]]*\] \)*//' || true

# A pass counts only with a report that says so.
if ((status == 0)); then
    if ! python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); sys.exit(report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0)' "$work/report.json"; then
        echo "equiv: exit 0 without an EQUIVALENT report in $work/report.json" >&2
        status=5
    fi
fi
# A difference is printed with the compare point at which the designs differ, so that a
# failing copy can show that the check found the fault it was spoiled with; exit 1 without
# one listed in the report is taken as a fault of the run.
if ((status == 1)); then
    if ! python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if report["verdict"] != "NOT-EQUIVALENT" or not comparison["differences"]:
    sys.exit(1)
for difference in comparison["differences"]:
    print("equiv: differs at %s" % difference["golden"])
if comparison["differences_truncated"]:
    print("equiv: more differences than listed")' "$work/report.json"; then
        echo "equiv: exit 1 without a difference listed in $work/report.json" >&2
        status=5
    fi
fi
echo "equiv: ${setting[netlist]} exit $status after $seconds s, log in $work/check.out"
exit "$status"
