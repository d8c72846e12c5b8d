#!/usr/bin/env bash
# equivalence of an RTL with clock gates added, given also as generic gates, with the RTL before them
set -euo pipefail

folder=$1
base_list=$2
gated_list=$3
gated_gates=$4
libraries=$5
top=$6
threads=$7
equiv_bin=${8:-eqcheck}
synth_bin=${9:-gatesyn}
budget=${10:-900}

for input in "$base_list" "$gated_list" "$gated_gates"; do
    [[ -e $input ]] || { echo "equiv_rtl: missing $input" >&2; exit 1; }
done

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/verdicts" "$work"/*.yaml "$work"/*.out "$work"/*.log "$work"/*.json
mkdir -p "$work/in"
cp "$gated_gates" "$work/in/gates.v"

lib_words=()
liberty=""
for library in $libraries; do
    lib_words+=(--lib "$library")
    liberty+="${liberty:+, }'$library'"
done

# word-level references of both versions
reference() {
    local name=$1
    local sources=()
    while read -r line; do
        line=${line%%#*}
        line=${line%%//*}
        [[ -n ${line// /} ]] && sources+=("$(realpath "$line")")
    done <"$2"
    "$synth_bin" ref --top "$top" "${lib_words[@]}" --threads "$threads" \
        -o "$work/in/$name.v" --findings "$work/in/$name.findings" "${sources[@]}" >"$work/${name}_ref.log" 2>&1 \
        || { tail -20 "$work/${name}_ref.log"; exit 1; }
}

reference base "$base_list"
reference gated "$gated_list"

# $1 job name, $2 reference, then the job's own keys
status=0
prove() {
    local name=$1
    local golden=$2
    shift 2
    {
        echo "input_paths:"
        echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
        echo "  - ['in/gates.v', 'in/$golden.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$liberty]"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "clock: ['core_clk', 'fabric_clk']"
        printf '%s\n' "$@"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
    } >"$work/$name.yaml"

    local start=$SECONDS
    local result=0
    (cd "$work" && timeout $((budget + 120)) "$equiv_bin" --config "$name.yaml" >"$name.out" 2>&1) || result=$?
    echo "$name $result" >>"$work/verdicts"
    echo "$name: exit $result after $((SECONDS - start)) s"
    grep -hE "Found difference for|Verdict" "$work/$name.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] /  /' | tail -2 || true
    [[ $status != 0 || $result == 0 ]] || status=$result
}

# the gates against their own RTL, register by register
prove translation gated "registers: paired" "control_rule: off"

# The kit's clock gate is read from its Liberty as a latch and a gate. Registers may pair freely, and the
# control rule then needs crossings: best_effort to run on two clocks.
prove cells base "mode: replace" "crossings: best_effort"

# each gate taken as the load enable of its registers, which must then equal their twins before the gates
prove enables base "registers: paired" "clock_gates: as_enables" "control_rule: off"

exit $status
