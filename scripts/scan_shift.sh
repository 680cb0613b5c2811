#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

# usage: scripts/scan_shift.sh NETLIST DATABASE
# The chains are traced in DATABASE, so it must be the database that NETLIST
# was written from.
netlist=${1:-}
database=${2:-}
work=${SCAN_WORK:-build/checks/scan-shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "netlist '$netlist' does not exist"
[ -n "$database" ] && [ -f "$database" ] || fail "database '$database' does not exist"
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# chain lengths and inversions from the database
SCAN_DB=$database SCAN_CHAINS=$work/chains.txt openroad -no_init -exit -threads 1 scripts/scan_chains.tcl \
    > "$work/trace.log" 2>&1 || true
grep "^scan chains:" "$work/trace.log" || true
grep -q "^scan chains: [0-9]* scan flops on 8 chains" "$work/trace.log" || fail "chains not traced, see $work/trace.log"

plusargs=()
longest=0
while read -r chain flops inversions latches; do
    plusargs+=("+length$chain=$flops" "+inversions$chain=$inversions")
    [ "$flops" -gt "$longest" ] && longest=$flops
done < "$work/chains.txt"
[ ${#plusargs[@]} -eq 16 ] || fail "$work/chains.txt does not hold eight chains"
# the pattern is 256 bits longer than the longest chain, and it is flushed through
cycles=$((2 * longest + 256))

# The kit has Verilog only for RVT cells, so the LVT and SLVT models are the RVT
# ones renamed, without the shared primitives. Flop and latch outputs get 10 ps
# in every flavour, because the clock tree has no delay here and a flop behind
# more clock buffers could otherwise take its neighbour's new value in the same step.
libraries=()
for flavour in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_*.v)
        copy=$work/${group}_$flavour.v
        if [ "$flavour" = R ]; then
            cp "$model" "$copy"
        else
            awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$model" \
                | sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R /\1$flavour /" > "$copy"
        fi
        if [ "$group" = SEQ ]; then
            sed -i -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$copy"
            [ "$(grep -c 'buf #0.01' "$copy")" -eq 23 ] || fail "output delay not set in $copy"
        fi
        libraries+=(-l "$copy")
    done
done
libraries+=(-l "$cells/empty.v")

iverilog -g2012 -I tb -o "$work/scan_shift.vvp" -s ceq_scan_shift -P ceq_scan_shift.CYCLES=$cycles \
    "${libraries[@]}" sim/*.v "$netlist" tb/ceq_scan_shift.v > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "compile, see $work/compile.log"; }

start=$(date +%s)
status=0
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/shift.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -E "^chain |^  |SCAN" "$work/shift.log" || true
echo "figure scan_longest_chain $longest"
echo "figure scan_shift_cycles $cycles"
echo "figure scan_simulation_s $seconds"
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/shift.log"; then
    grep -q "SCAN FAIL" "$work/shift.log" || echo "SCAN FAIL: simulation ended with status $status, see $work/shift.log"
    exit 1
fi
