#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# usage: scripts/xcheck.sh [NETLIST]
netlist=${1:-}
defines=()
work=${XCHECK_WORK:-build/xcheck}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# the clock gate and the netlist cells come from the kit's RVT models
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_*.v)
    libraries+=(-l "$model")
done

if [ -z "$netlist" ]; then
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    log=$work/rtl.log
    # on the RTL scan_out is checked at 0 as well (tb/ceq_xcheck.v)
    defines=(-DXCHECK_RTL)
else
    design=$netlist
    log=$work/netlist.log

    # The kit has Verilog only for RVT cells. LVT and SLVT cells have the same function,
    # so their models are the RVT ones renamed, without the shared primitives.
    for flavour in L SL; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_*.v)
            awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$model" \
                | sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R /\1$flavour /" > "$work/${group}_$flavour.v"
            libraries+=(-l "$work/${group}_$flavour.v")
        done
    done
    libraries+=(-l "$cells/empty.v")
fi

iverilog -g2012 "${defines[@]}" -I tb -o "$work/xcheck.vvp" -s ceq_xcheck "${libraries[@]}" sim/*.v $design tb/ceq_xcheck.v \
    > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

status=0
vvp -n "$work/xcheck.vvp" > "$log" 2>&1 || status=$?
# the RTL's own assertion failures are printed as ERROR lines too
grep -E -A1 "^ERROR" "$log" | head -20 || true
grep "XCHECK" "$log" || true
if [ $status -ne 0 ] || grep -q "^ERROR" "$log" || ! grep -q "^XCHECK PASS" "$log"; then
    echo "XCHECK FAIL: see $log"
    exit 1
fi
