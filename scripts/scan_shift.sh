#!/bin/bash
# Scan shift simulation of a placed or final netlist through every chain
# Usage: scripts/scan_shift.sh [NETLIST]   (NETLIST defaults to build/msc_slice/6_final.v)
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${NETLIST:-build/msc_slice/6_final.v}}
metrics=${METRICS:-$(dirname "$netlist")/3_place.metrics}
work=${SCAN_WORK:-build/scan/$(basename "$netlist" .v)}
bits=${SCAN_BITS:-256}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "scan shift: $*"
    echo "scan shift: FAIL on $netlist"
    exit 1
}

for tool in iverilog vvp tclsh; do
    command -v $tool > /dev/null || fail "no $tool"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
for file in $kit_cells/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v $kit_cells/empty.v rtl/models/fakeregfile_{64x64,128x64}.v; do
    [ -s "$file" ] || fail "no model $file"
done
if [ ! -s "$metrics" ]; then
    metrics=-
fi
rm -rf "$work"
mkdir -p "$work/cells"

# cell models by threshold flavour
# The kit ships RVT models only, so each flavour gets a renamed copy. Sequential
# outputs get 50 ps, because with zero delay a flop behind clock buffers or a
# clock gate can sample its neighbour's new value, depending on the simulator's
# event order. The gates that only feed timing-check conditions are left out to
# save run time.
for flavour in R L SL; do
    for file in $kit_cells/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v $kit_cells/empty.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.05) (\2, \3);/' "$file" \
            | awk '/\/\/ Additional timing gates/ { skip = 1 } /^[ \t]*specify/ { skip = 0 } !skip' \
            > "$work/cells/$(basename "$file" .v)_$flavour.v" || fail "cannot copy $file"
    done
done
delayed=$(grep -c 'buf #(0.05) (QN, int_fwire_IQN)' "$work"/cells/asap7sc7p5t_SEQ_*_L.v)
[ "$delayed" -ge 15 ] || fail "flop models not as expected ($delayed delayed outputs)"
models=("$work"/cells/*.v rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v)

# chain trace
start=$SECONDS
tclsh scripts/scan_chains.tcl "$netlist" "$work/chains.hex" "$metrics" "${models[@]}" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ "$trace_status" -le 1 ] || fail "netlist trace did not run"
echo "trace took $((SECONDS - start)) s"

# build
start=$SECONDS
iverilog -g2012 -gno-specify -o "$work/scan_shift.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.v "$netlist" "${models[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "simulation build failed"; }
if grep -qiE "(^|: )error|error\(s\)" "$work/build.log"; then
    tail -20 "$work/build.log"
    fail "simulation build reported errors"
fi
echo "build took $((SECONDS - start)) s"

# shift
start=$SECONDS
timeout 1200 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" +bits="$bits" > "$work/run.log" 2>&1
run_status=$?
cat "$work/run.log"
echo "shift took $((SECONDS - start)) s"
[ "$run_status" -eq 0 ] || fail "simulator exit status $run_status"

status=0
if [ "$trace_status" -ne 0 ]; then
    echo "scan shift: the netlist trace found a broken chain"
    status=1
fi
if ! grep -q "^SCAN SHIFT PASS" "$work/run.log"; then
    echo "scan shift: the simulation found a miss"
    status=1
fi
echo "scan shift: $([ $status -eq 0 ] && echo PASS || echo FAIL) on $netlist"
exit $status
