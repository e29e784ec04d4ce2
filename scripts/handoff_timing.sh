#!/bin/bash
# Ten worst setup and hold paths, clock latency and skew of one revision, flat
# over the final netlists and SPEF of every level, in a fresh sta session per
# mode and corner.
# usage: scripts/handoff_timing.sh REVISION TOP_LEVEL OUT SDC
# TOP_LEVEL is the top's build folder (build/eider_xbar or build/eider_xbar_eco),
# SDC the top's constraints of the grade (constraints/eider_xbar.sdc or
# constraints/eider_xbar_1ghz.sdc).
set -uo pipefail
cd "$(dirname "$0")/.."
revision=$1
top=$2
out=$3
sdc=$4
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/flat.spef
failed=0

fail() {
  echo "FAIL $*"
  failed=1
}

number='^-?[0-9]+(\.[0-9]+)?$'
netlists="$top/7_final.v build/ingress/7_final.v build/crossbar/7_final.v"
for file in $netlists $top/7_final.spef build/ingress/7_final.spef build/crossbar/7_final.spef $sdc; do
  [ -s "$file" ] || fail "$revision: missing $file"
done
if [ $failed != 0 ]; then
  exit 1
fi

# one SPEF for every corner, since the levels are extracted with one set of
# RC rules
spef=$out/flat.spef
python3 scripts/stitch_spef.py "$spef" "$top/7_final.spef" \
  u_ingress0=build/ingress/7_final.spef u_ingress1=build/ingress/7_final.spef \
  u_ingress2=build/ingress/7_final.spef u_ingress3=build/ingress/7_final.spef \
  u_crossbar=build/crossbar/7_final.spef > "$out/stitch.log" 2>&1
status=$?
cat "$out/stitch.log"
unreached=$(sed -nE 's/.* ([0-9]+) partition port nets reached by no top net.*/\1/p' "$out/stitch.log")
if [ $status != 0 ] || [ "$unreached" != 0 ]; then
  fail "$revision: parasitics not stitched (status $status, ${unreached:-unknown} partition port nets unreached)"
  exit 1
fi

printf '%-6s %-6s %10s %10s %10s %10s\n' mode corner "setup wns" "setup tns" "hold wns" "hold tns"
for mode in func shift; do
  for corner in SS TT FF; do
    session=${mode}_$corner
    log=$out/$session.log
    REVISION=$revision CORNER=$corner SIGNOFF_MODE=$mode PATHS_OUT=$out PATHS_NETLISTS="$netlists" \
      PATHS_SPEF=$spef PATHS_SDC=$sdc timeout 1800 sta -no_init -exit scripts/worst_paths.tcl > "$log" 2>&1
    status=$?
    if [ $status != 0 ] || ! grep -q '^worst paths done$' "$log"; then
      fail "$session: sta ended with status $status"
      grep -E '^Error|^\[ERROR' "$log" | head -n 5
      continue
    fi

    partitions=$(grep -cE '^partition u_(ingress[0-3] ingress|crossbar crossbar) hierarchical 1 cells [1-9]' "$log")
    [ "$partitions" = 5 ] || fail "$session: $partitions of 5 partitions linked from their netlists"
    boxes=$(grep 'Creating black box' "$log" | grep -vcE 'module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found')
    [ "$boxes" = 0 ] || fail "$session: $boxes instances of unknown modules"
    for kind in "unannotated drivers with a load" "partially unannotated drivers"; do
      count=$(sed -nE "s/^$kind ([0-9]+)$/\1/p" "$log")
      [ "$count" = 0 ] || fail "$session: ${count:-no count of} $kind"
    done

    row=()
    for side in max min; do
      wns=$(sed -nE "s/^worst slack $side (.*)$/\1/p" "$log")
      tns=$(sed -nE "s/^tns $side (.*)$/\1/p" "$log")
      paths=$(sed -nE "s/^paths $side (.*)$/\1/p" "$log")
      report=$out/${session}_$([ $side = max ] && echo setup || echo hold).rpt
      if ! [[ $wns =~ $number ]] || ! [[ $tns =~ $number ]] || [ "$paths" != 10 ] \
          || [ "$(grep -c '^Startpoint: ' "$report" 2>/dev/null)" != 10 ]; then
        fail "$session: $side paths not reported (\"$wns\", \"$tns\", ${paths:-no} paths)"
        row+=(? ?)
        continue
      fi
      row+=("$wns" "$tns")
    done
    grep -q ' skew$' "$out/${session}_clocks.rpt" || fail "$session: no clock skew reported"
    printf '%-6s %-6s %10s %10s %10s %10s\n' $mode $corner "${row[@]}"
  done
done

# The stitched SPEF is large and the levels' own files remain.
rm -f "$spef"
if [ $failed != 0 ]; then
  echo "timing reports of $revision incomplete"
  exit 1
fi
echo "timing reports of $revision written to $out"
