#!/bin/bash
# settings come from tools/equiv.mk in the environment
set -euo pipefail

level=$EQUIV_TOP
for input in "$EQUIV_NETLIST" "$EQUIV_SYNTH" "$EQUIV_STAGES/hints.lec"; do
    if [ ! -e "$input" ]; then
        echo "equivalence $level: $input is missing"
        exit 1
    fi
done
if [ "$EQUIV_NETLIST" -ot "$EQUIV_SYNTH" ]; then
    echo "equivalence $level: $EQUIV_NETLIST is older than $EQUIV_SYNTH, so it belongs to an earlier synthesis"
    exit 1
fi

# the checker refuses inputs in its working folder and paths through links
rm -rf "$EQUIV_OUT"
mkdir -p "$EQUIV_OUT/in"
out=$(realpath "$EQUIV_OUT")

# reference from the RTL, with the removed outputs left out
options=()
for lib in $EQUIV_LIBERTY; do
    options+=(--lib "$lib")
done
for module in $EQUIV_BLACKBOX; do
    options+=(--blackbox "$module")
done
for port in $EQUIV_REMOVE_PORTS; do
    options+=(--remove-port "$port")
done
if ! $SYNTH_TOOL ref --top "$level" "${options[@]}" -o "$out/in/ref.v" --findings "$out/in/ref.findings" \
        $EQUIV_SOURCES > "$out/ref.log" 2>&1; then
    tail -5 "$out/ref.log"
    echo "equivalence $level: the reference could not be written"
    exit 1
fi

# netlist copy without the removed outputs and the unconnected fill, decap and tap cells
tclsh tools/equiv/netlist_copy.tcl "$EQUIV_NETLIST" "$out/in/net.v" "$EQUIV_REMOVE_PORTS" > "$out/netlist_copy.log"
if [ -n "${EQUIV_MUTATE:-}" ]; then
    tclsh tools/equiv/mutate.tcl "$out/in/net.v" "$out/in/net.v" | tee "$out/mutant.log"
fi
cp -r "$EQUIV_STAGES" "$out/in/stages"

liberty=$(printf "'%s', " $EQUIV_LIBERTY)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQUIV_THREADS|" "$EQUIV_JOB" > "$out/job.yaml"

status=0
(cd "$out" && $EQUIV_TOOL --config job.yaml > run.log 2>&1) || status=$?

verdict=$(grep -o "Verdict: .*" "$out/run.log" | tail -1 || true)
figures=$(python3 -c "import json, sys; r = json.load(open(sys.argv[1]))['resources']; print(f\"{r['wall_s']:.0f} s, {r['peak_rss_mb'] / 1024:.1f} GB\")" \
    "$out/report.json" 2>/dev/null || echo "no report")
echo "equivalence $level: exit $status in $figures: ${verdict:-no verdict}"
grep -o "Found difference for .*" "$out/run.log" | head -1 || true

expected=${EQUIV_EXPECT:-0}
if [ "$status" -ne "$expected" ]; then
    echo "equivalence $level: FAIL, exit $status where $expected was expected (log: $out/run.log)"
    exit 1
fi
if [ "$expected" -eq 0 ]; then
    echo "equivalence $level: PASS"
else
    echo "equivalence $level: the mutant was found"
fi
