#!/bin/bash
# Builds the top-level bench with Verilator, as sign-off builds it, and runs it
# once with the given plusargs.
# usage: scripts/bench.sh OUT "PLUSARGS" [REPLACEMENT.sv ...]
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
plusargs=$2
shift 2
mkdir -p "$out"
rm -f "$out/bench.log"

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

# the clock gate takes its model from the scan cells and the tie cells theirs from the kit
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module eider_xbar_tb -Mdir "$out/obj" tb/scan_cells.v models/*.v "${sources[@]}" \
  "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  tb/eider_model.sv tb/eider_links.sv tb/eider_xbar_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }
# shellcheck disable=SC2086
timeout 300 "$out/obj/Veider_xbar_tb" $plusargs +period_ns=1.111 > "$out/bench.log" 2>&1 || true
grep -E '^(ERROR|cycle|BENCH)' "$out/bench.log" | head -n 30
tail -n 6 "$out/bench.log" | grep -q '^BENCH PASS'
