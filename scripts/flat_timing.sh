#!/bin/bash
# Flat timing of the top with the four ingress copies and the crossbar in
# place, in both modes: setup at SS, hold at SS and FF.
# usage: scripts/flat_timing.sh OUT
# The environment names the constraints (FLAT_SDC) and the netlists (FLAT_TOP_NETLIST, FLAT_INGRESS_NETLIST,
# FLAT_CROSSBAR_NETLIST), the parasitics (FLAT_TOP_SPEF, FLAT_INGRESS_SPEF,
# FLAT_CROSSBAR_SPEF, where CORNER stands for SS or FF) and CLOCK_TREE_BUILT.
set -uo pipefail
# constraints of the 900 MHz grade unless FLAT_SDC names a grade file
export FLAT_SDC=${FLAT_SDC:-constraints/eider_xbar.sdc}
cd "$(dirname "$0")/.."
out=$1
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*.spef
failed=0

fail() {
  echo "FAIL $*"
  failed=1
}

number='^-?[0-9]+(\.[0-9]+)?$'

# every view must be there
for file in "$FLAT_TOP_NETLIST" "$FLAT_INGRESS_NETLIST" "$FLAT_CROSSBAR_NETLIST" \
    $(for corner in SS FF; do
        for spef in "$FLAT_TOP_SPEF" "$FLAT_INGRESS_SPEF" "$FLAT_CROSSBAR_SPEF"; do
          echo "${spef//CORNER/$corner}"
        done
      done | sort -u); do
  [ -s "$file" ] || fail "missing $file"
done
if [ $failed != 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi

vts=""
for vt in R L SL; do
  if grep -q "_ASAP7_75t_$vt\b" "$FLAT_TOP_NETLIST" "$FLAT_INGRESS_NETLIST" "$FLAT_CROSSBAR_NETLIST"; then
    vts="$vts $vt"
  fi
done

printf '%-6s %-6s %12s %12s %12s %12s\n' mode corner "setup wns" "setup tns" "hold wns" "hold tns"
for mode in func shift; do
  for corner in SS FF; do
    session="${mode}_$corner"
    log=$out/$session.log

    # one SPEF of the whole block for the corner
    spef=$out/flat_$corner.spef
    if [ ! -s "$spef" ]; then
      ingress_spef=${FLAT_INGRESS_SPEF//CORNER/$corner}
      python3 scripts/stitch_spef.py "$spef" "${FLAT_TOP_SPEF//CORNER/$corner}" \
        u_ingress0="$ingress_spef" u_ingress1="$ingress_spef" u_ingress2="$ingress_spef" \
        u_ingress3="$ingress_spef" u_crossbar="${FLAT_CROSSBAR_SPEF//CORNER/$corner}" > "$out/stitch_$corner.log" 2>&1
      status=$?
      cat "$out/stitch_$corner.log"
      if [ $status != 0 ]; then
        fail "$session: parasitics not stitched"
        rm -f "$spef"
        continue
      fi
    fi

    # a partition pin that no top net reaches would lose its wire at the top
    unreached=$(sed -nE 's/.* ([0-9]+) partition port nets reached by no top net.*/\1/p' "$out/stitch_$corner.log")
    [ "$unreached" = 0 ] || fail "$session: ${unreached:-unknown number of} partition port nets reached by no top net"
    FLAT_OUT=$out CORNER=$corner SIGNOFF_MODE=$mode FLAT_VTS="$vts" \
      FLAT_NETLISTS="$FLAT_TOP_NETLIST $FLAT_INGRESS_NETLIST $FLAT_CROSSBAR_NETLIST" \
      FLAT_SPEF=$spef \
      timeout 1800 sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    if [ $status != 0 ] || ! grep -q '^flat timing done$' "$log"; then
      fail "$session: sta ended with status $status"
      grep -E '^Error|^\[ERROR' "$log" | head -n 5
      continue
    fi

    # hierarchy: four ingress copies and one crossbar, each with its netlist
    partitions=$(grep -cE '^partition u_(ingress[0-3] ingress|crossbar crossbar) hierarchical 1 cells [1-9]' "$log")
    [ "$partitions" = 5 ] || fail "$session: $partitions of 5 partitions linked from their netlists"

    # only physical cells may lack a timing view
    boxes=$(grep 'Creating black box' "$log" | grep -vcE 'module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found')
    [ "$boxes" = 0 ] || fail "$session: $boxes instances of unknown modules"

    # every driver with a load annotated
    for kind in "unannotated drivers with a load" "partially unannotated drivers"; do
      count=$(sed -nE "s/^$kind ([0-9]+).*$/\1/p" "$log")
      if ! [[ $count =~ ^[0-9]+$ ]]; then
        fail "$session: no count of $kind"
      elif [ "$count" != 0 ]; then
        fail "$session: $count $kind"
      fi
    done

    # slack, setup at SS only
    row=()
    for side in max min; do
      wns=$(sed -nE "s/^worst slack $side (.*)$/\1/p" "$log")
      tns=$(sed -nE "s/^tns $side (.*)$/\1/p" "$log")
      if [ $side = max ] && [ $corner = FF ]; then
        row+=(- -)
        continue
      fi
      if ! [[ $wns =~ $number ]] || ! [[ $tns =~ $number ]] || [ ! -s "$out/${session}_$side.rpt" ]; then
        fail "$session: $side slack not reported (\"$wns\", \"$tns\")"
        row+=(? ?)
        continue
      fi
      row+=("$wns" "$tns")
      if awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }'; then
        fail "$session: $([ $side = max ] && echo setup || echo hold) slack $wns ps"
      fi
    done
    printf '%-6s %-6s %12s %12s %12s %12s\n' $mode $corner "${row[@]}"
  done
done

if [ $failed = 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
  exit 1
fi
