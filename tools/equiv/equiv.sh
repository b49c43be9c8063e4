#!/usr/bin/env bash
set -euo pipefail

level=$1
work=$2
netlist=$3
stages=$4
tech=$5
shift 5
lists=()
while [[ $# -gt 0 && $1 != -- ]]; do
    lists+=("$1")
    shift
done
shift
clocks=("$@")
blackboxes=${EQUIV_BLACKBOXES:-}
thresholds=${EQUIV_VT:-LVT RVT}
budget=${EQUIV_BUDGET_S:-900}
run=${EQUIV_RUN:-eqcheck --config}
label="equivalence $level"

fail() {
    echo "$label: $1"
    echo "$label FAIL"
    exit 2
}

for path in "$netlist" "$stages" "${lists[@]}"; do
    [[ -e $path ]] || fail "cannot read $path"
done

# the checker refuses a path through a link and inputs in its own folder
root=$PWD
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for vt in $thresholds; do
    libraries+=($(ls "$tech"/lib/asap7sc7p5t_*_"${vt}"_SS_*.lib))
done
libraries+=($(ls "$tech"/lib/fakeregfile_*.lib))
for library in "${libraries[@]}"; do
    cp "$library" "$work/in/"
done

# reference from the RTL, scan outputs taken off; the memories' models give way to their cells
sources=()
for list in "${lists[@]}"; do
    for word in $(sed -e 's@//.*@@' "$list"); do
        case $word in
            rtl/macros/*) ;;
            *) sources+=("$root/$word") ;;
        esac
    done
done
box_flags=()
for box in $blackboxes; do
    box_flags+=(--blackbox "$box")
done
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libraries[@]}") "${box_flags[@]}" --all-boxes \
    --remove-port scan_out -o "$work/in/reference.v" --findings "$work/in/findings.txt" \
    +incdir+"$root/rtl" "${sources[@]}" > "$work/reference.log" 2>&1 || fail "reference not written, $work/reference.log"
if grep -E '^(latch|stop) ' "$work/in/findings.txt"; then
    fail "the reference has latches, $work/in/findings.txt"
fi

# golden_x free: the netlist must agree whatever value an unknown of the reference takes
unknowns=$(grep -c -E '^(x|z|undriven) ' "$work/in/findings.txt" || true)

# netlist copy with the scan outputs as internal wires
python3 - "$netlist" "$work/in/netlist.v" "$level" <<'EOF' || fail "netlist copy not written"
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
if not start:
    sys.exit(f"no module {top} in {source}")
header_end = text.index(";", start.start())
header = text[start.start():header_end]
header = re.sub(r"\s*\bscan_out,", "", header)
header = re.sub(r",\s*scan_out\s*\)", ")", header)
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;",
                      text[header_end:], count=1, flags=re.M)
if count != 1:
    sys.exit(f"no scan_out output in {source}")
open(target, "w").write(text[:start.start()] + header + body)
EOF
cp -r "$stages" "$work/in/stages"

quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted $(for library in "${libraries[@]}"; do echo "in/$(basename "$library")"; done))"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    if [[ ${#clocks[@]} -gt 1 ]]; then
        # several clocks: glitches and crossings are left to the crossing checks
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 4"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

started=$(date +%s)
set +e
(cd "$work" && $run job.yaml > run.log 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - started ))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 | cut -c1-160)
if [[ $status -eq 0 ]]; then
    echo "$label PASS: $(basename "$netlist") against the RTL in $seconds s, $unknowns unknowns in the reference, ${verdict:-no verdict}"
    exit 0
fi
echo "$label FAIL: exit $status in $seconds s, ${verdict:-no verdict}; $work/run.log"
exit 1
