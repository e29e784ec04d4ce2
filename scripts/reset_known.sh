#!/bin/bash
# Four-state simulation from reset with every input at a known value. No
# control output of the top may be X or Z once the reset has acted.
# usage: scripts/reset_known.sh OUT rtl [REPLACEMENT.sv ...]
#        scripts/reset_known.sh OUT netlist TOP.v INGRESS.v CROSSBAR.v
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
kind=$2
shift 2
mkdir -p "$out"
rm -f "$out/reset_known.log"

case $kind in
  rtl)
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
    # the kit's models give the revision tie cells
    models=(tb/scan_cells.v "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
    ;;
  netlist)
    sources=("$@")
    for netlist in "${sources[@]}"; do
      [ -s "$netlist" ] || { echo "FAIL missing netlist $netlist"; exit 1; }
    done

    # kit models for the logic and own ones for the sequential cells, one copy per Vt
    cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    models=()
    for vt in R L SL; do
      if grep -q "_ASAP7_75t_$vt " "${sources[@]}"; then
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
          "$cells"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v tb/scan_cells.v > "$out/cells_$vt.v"
        models+=("$out/cells_$vt.v")
      fi
    done
    ;;
  *)
    echo "unknown kind $kind"
    exit 1
    ;;
esac

iverilog -g2012 -o "$out/reset_known.vvp" -s reset_known_tb \
  tb/cell_source.sv tb/reset_known_tb.sv "${models[@]}" models/*.v "${sources[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v '^.*sorry: constant selects' "$out/compile.log" | tail -n 20; exit 1; }
timeout 600 vvp -n "$out/reset_known.vvp" > "$out/reset_known.log" 2>&1 || true
grep -E '^(FAIL|checked|cells out|RESET KNOWN)' "$out/reset_known.log" || tail -n 20 "$out/reset_known.log"
grep -q '^RESET KNOWN PASS' "$out/reset_known.log"
