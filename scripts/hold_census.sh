#!/bin/bash
# usage: scripts/hold_census.sh BUILD OUT
# Hold cells of each level and revision in BUILD, by class, at FF.
set -uo pipefail
cd "$(dirname "$0")/.."
build=$1
out=$2
mkdir -p "$out"
status=0
views="$build/ingress/abstract/ingress_FF.lib $build/crossbar/abstract/crossbar_FF.lib"

census() {
  local name=$1 dir=$2 design=$3 sdc=$4 levels_views=$5
  CENSUS_DIR=$dir CENSUS_OUT=$out/$name.tsv CENSUS_VIEWS="$levels_views" CENSUS_DESIGN=$design \
    CENSUS_LEVEL=$name CENSUS_SDC=$sdc timeout 1800 sta -no_init -exit scripts/hold_census.tcl > "$out/$name.log" 2>&1
}

census ingress "$build/ingress" ingress constraints/ingress.sdc "" &
census crossbar "$build/crossbar" crossbar constraints/crossbar.sdc "" &
census eider_xbar "$build/eider_xbar" eider_xbar constraints/eider_xbar.sdc "$views" &
census eider_xbar_eco "$build/eider_xbar_eco" eider_xbar constraints/eider_xbar.sdc "$views" &
wait
for name in ingress crossbar eider_xbar eider_xbar_eco; do
  if ! grep -q '^hold census done$' "$out/$name.log"; then
    echo "FAIL $name: sta did not finish (see $out/$name.log)"
    status=1
    continue
  fi
  python3 scripts/hold_census.py "$out/$name.tsv" || status=1
done
exit $status
