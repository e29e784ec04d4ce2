#!/bin/bash
# The AXI4-Lite slave alone, behind its reset synchronizer, with AW and W
# taken in the same cycle and apart.
# usage: scripts/axi_split.sh OUT [SLAVE.sv]
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
slave=${2:-rtl/axi_lite_slave.sv}
rm -rf "$out"
mkdir -p "$out"

if [ ! -f "$slave" ]; then
  echo "FAIL axi_split: $slave is missing"
  exit 1
fi

iverilog -g2012 -o "$out/bench.vvp" -s axi_split_tb \
  rtl/eider_pkg.sv rtl/reset_sync.sv rtl/revision_ties.sv "$slave" tests/axi_split_tb.sv \
  "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > "$out/compile.log" 2>&1 \
  || { echo "FAIL axi_split: compile"; tail -n 20 "$out/compile.log"; exit 1; }

timeout 60 vvp -n "$out/bench.vvp" > "$out/bench.log" 2>&1
status=$?

# scenario lines, the first failures and the result
grep -E '^(ok  |FAIL) [^:]*: [0-9]+ checks' "$out/bench.log"
grep -E '^FAIL' "$out/bench.log" | grep -v -E '^FAIL [^:]*: [0-9]+ checks' | head -n 20
if ! grep '^AXI_SPLIT' "$out/bench.log"; then
  echo "FAIL axi_split: the bench ended with status $status and no result line"
  tail -n 5 "$out/bench.log"
  exit 1
fi
[ $status -eq 0 ] && grep -q '^AXI_SPLIT PASS' "$out/bench.log"
