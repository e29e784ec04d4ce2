#!/bin/bash
# Grant-to-buffer latency of lone cells, measured on the RTL with probes on
# the allocator and on the write ports of the crossbar's output buffers.
# usage: scripts/latency.sh OUT [REPLACEMENT.sv ...]
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
mkdir -p "$out"
rm -f "$out/latency.log"

# a replacement takes the place of the RTL file of the same name
sources=()
for file in rtl/eider_pkg.sv $(ls rtl/*.sv | grep -v eider_pkg); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  sources+=("$file")
done
for replacement in "$@"; do
  if [ ! -f "rtl/$(basename "$replacement")" ]; then
    echo "FAIL $replacement replaces no RTL file"
    exit 1
  fi
done

iverilog -g2012 -o "$out/latency.vvp" -s latency_tb \
  tb/cell_source.sv tb/latency_tb.sv tb/scan_cells.v models/*.v "${sources[@]}" \
  "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; exit 1; }
timeout 300 vvp -n "$out/latency.vvp" > "$out/latency.log" 2>&1 || true
grep -E '^(lone|pair|FAIL|rows|LATENCY)' "$out/latency.log" || tail -n 20 "$out/latency.log"
grep -q '^LATENCY PASS' "$out/latency.log"
