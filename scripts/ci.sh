#!/bin/bash
# Runs the landing checks side by side, one log each under build/ci, and
# closes with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# the ECO copy is patched once, before the steps that read it start
make eco-rtl > "$out/eco-rtl.log" 2>&1 || { cat "$out/eco-rtl.log"; exit 1; }

# function: lock, design, bench and mutants at the top, ECO bench on the patched copy
step function signoff run signoff/eider_xbar.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci-eider_xbar
step function-eco bash -c 'make reset-known-eco latency-eco && signoff run signoff/eider_xbar.toml -D variant=eco --only design,bench -j 2 --out build/signoff/ci-eider_xbar-eco'
# the 1.0 GHz grade: lock, design and bench (run at its period) of both revisions
step function-1ghz bash -c 'signoff run signoff/eider_xbar_1ghz.toml --only lock,design,bench -j 6 --out build/signoff/ci-eider_xbar_1ghz && signoff run signoff/eider_xbar_1ghz.toml -D variant=eco --only design,bench -j 2 --out build/signoff/ci-eider_xbar_1ghz-eco'
step coverage bash -c 'scripts/coverage.sh && make coverage-case'
step design-partitions bash -c 'signoff run signoff/ingress.toml --only lock,design --out build/signoff/ci-ingress && signoff run signoff/crossbar.toml --only lock,design --out build/signoff/ci-crossbar && signoff run signoff/ingress_1ghz.toml --only lock,design --out build/signoff/ci-ingress_1ghz && signoff run signoff/crossbar_1ghz.toml --only lock,design --out build/signoff/ci-crossbar_1ghz'

# four-state reset, grant latency and AXI4-Lite split writes on the RTL, and the bad cases of the SLVT, flat
# timing, top scan flush, IR split, IR nodes, macro power, ECO, spare mapping, mask comparison and
# release pin checks
step own-checks bash -c 'make reset-known && make reset-known-case && make latency && make latency-case && make axi-split && make axi-split-case && make utilization-case && make flat-timing-case && make scan-flush-top-case && make ir-split-case && make ir-nodes-case && make macro-power-case && make grade-table-case && make eco-check-case && make eco-spares-case && make mask-diff-case && make release-pins-case'

# ingress partition through global placement, then its floorplan, scan flush, SLVT share and early checks
step ingress bash -c 'make place-ingress && make check-floorplan-ingress && make check-floorplan-case && make check-floorplan-top-case && make scan-flush-ingress && make scan-flush-case && make utilization UTILIZATION_LEVELS=ingress && signoff run signoff/ingress.toml --early build/ingress/4_place.odb --out build/signoff/ci-ingress-early'

# the GDS merge must refuse a cell that has no layout
step gds-merge-case make gds-merge-case

# the unicast bench must fail an allocator that grants into a full buffer
step bench-full-case make bench-full-case

# formal proofs of the surviving mutants, and their bad cases
step formal bash -c 'make formal-mutants && make formal-mutants-case'

# the ECO's allocator against the retry priority as first written, and its bad case
step formal-eco bash -c 'make formal-eco && make formal-eco-case'

# early checks of the other levels on their netlists
step crossbar-early bash -c 'make synth-crossbar && signoff run signoff/crossbar.toml --early build/crossbar/1_synth.v --out build/signoff/ci-crossbar-early'
step top-early bash -c 'make synth-eider_xbar && signoff run signoff/eider_xbar.toml --early build/eider_xbar/1_synth.v --out build/signoff/ci-eider_xbar-early'

wait

passed=0
failed=0
for rc in "$out"/*.rc; do
  name=$(basename "$rc" .rc)
  if [ "$(cat "$rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
    grep -h '^SIGNOFF\|^figures' "$out/$name.log" | sed 's/^/     /'
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    tail -n 25 "$out/$name.log" | sed 's/^/     /'
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]
