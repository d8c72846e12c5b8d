#!/usr/bin/env bash
# equivalence of a gate netlist with the RTL, from the synthesis stages
set -euo pipefail

folder=$1
netlist=$2
stages=$3
scan=$4
libraries=$5
rtl_list=$6
top=$7
threads=$8
equiv_bin=${9:-eqcheck}
synth_bin=${10:-gatesyn}

for input in "$netlist" "$stages" "$rtl_list"; do
    [[ -e $input ]] || { echo "equiv: missing $input" >&2; exit 1; }
done

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/equiv.log" "$work/equiv.json"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

sources=()
while read -r line; do
    line=${line%%#*}
    line=${line%%//*}
    [[ -n ${line// /} ]] && sources+=("$(realpath "$line")")
done <"$rtl_list"

lib_words=()
for library in $libraries; do
    lib_words+=(--lib "$library")
done

# scan outputs exist in the layout only, so they leave both sides
remove=()
if [[ $scan == 1 ]]; then
    remove=(--remove-port scan_out)
    python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = text.index(");")
ports = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:head], count=1)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text[head:], count=1)
if ports == text[:head] or body == text[head:]:
    sys.exit("equiv: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(ports + body)
PY
else
    cp "$netlist" "$work/in/net.v"
fi

"$synth_bin" ref --top "$top" "${lib_words[@]}" "${remove[@]}" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" >"$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for library in $libraries; do
        [[ $first == 1 ]] || printf ", "
        printf "'%s'" "$library"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: GOLDEN_X"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'fabric_clk']"
    # two clocks: glitches and crossings are left to the crossing check
    echo "control_rule: off"
    [[ $scan == 1 ]] && echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'equiv.json'"
    echo "log_file: 'equiv.log'"
} >"$work/job.template"

# The proof first holds every x of the reference to one value. Only where that stays open and the reference
# names values that the RTL leaves free (an x, a read past an end) may such an x take any value.
cd "$work"
status=0
sed 's/GOLDEN_X/free/' job.template >job.yaml
"$equiv_bin" --config job.yaml >"$work/equiv.out" 2>&1 || status=$?
if [[ $status == 2 ]] && grep -qE "^(x|undriven|full_case|parallel_case) " in/ref.findings; then
    echo "equiv: open with the reference's x held; again with x free, from these places:"
    grep -E "^(x|undriven|full_case|parallel_case|warning) " in/ref.findings | head -10
    status=0
    sed 's/GOLDEN_X/dont_care/' job.template >job.yaml
    "$equiv_bin" --config job.yaml >"$work/equiv.out" 2>&1 || status=$?
fi
grep -E "Verdict|differ" "$work/equiv.out" | tail -5
exit $status
