#!/bin/bash
# Four-state reset check in Icarus: builds the RTL with the kit's sequential cell models,
# runs tests/xcheck, and passes only on the bench's XCHECK PASS line.
# Usage: scripts/reset_xcheck.sh [plusarg ...]
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/xcheck
mkdir -p "$work"

# The kit models the clock-gate cell in its RVT flavour only; the RTL uses LVT.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$work/seq_cells_lvt.v"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -gno-specify -o "$work/xcheck.vvp" -s msc_reset_xcheck_tb \
    tests/xcheck/msc_reset_xcheck_tb.v $rtl rtl/models/*.v "$work/seq_cells_lvt.v" 2> "$work/build.log" \
    || { cat "$work/build.log"; exit 1; }

timeout 300 vvp -n "$work/xcheck.vvp" "$@" | tee "$work/run.log"
grep -qx "XCHECK PASS" "$work/run.log"
