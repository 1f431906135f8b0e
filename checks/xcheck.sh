#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xcheck
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Run-time model of the clock gate cell, renamed to the flavour that the RTL uses
{
  sed -n '/^primitive altos_latch/,/^endprimitive/p' "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  sed -n '/^module ICGx1_ASAP7_75t_R/,/^endmodule/p' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$out/cells.v"
grep -q 'module ICGx1_ASAP7_75t_L' "$out/cells.v" || { echo "XCHECK FAIL: no clock gate model found in the kit"; exit 1; }

design=${SF_DESIGN:-design.json}
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/$design'))['files']))")
cd "$root"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $files sim/fakeram_256x64.v "$out/cells.v" checks/xcheck_tb.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"; echo "XCHECK FAIL: the four-state model does not build"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
tail -n 20 "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log" || { echo "XCHECK FAIL: see build/xcheck/run.log"; exit 1; }
