#!/bin/bash
# Slice Liberty views against flat timing at the top's boundary, every sign-off mode at SS and FF
# Usage: liberty_vs_flat.sh [CASE]
# With a sed script as CASE, both views are edited by it and the comparison must fail.
set -e
CASE=$1
ROOT=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LAYOUT_EXE=${LAYOUT_EXE:-laypnr}
THREADS=${THREADS:-4}
SIGNOFF_OUT=${SIGNOFF_OUT:-$ROOT/build/signoff}
VIEWS=${VIEWS:-$ROOT/build/flow/cdec_slice/results/asap7/cdec_slice/base}
BOUND=${BOUND:-5}
NAME=liberty_vs_flat
if [ -n "$CASE" ]; then
  NAME=$NAME-case
fi
OUT=${OUT:-$ROOT/build/own_checks/liberty_compare/$NAME}

fail() { echo "$NAME: FAIL $1"; exit 1; }
need() { test -s "$1" || fail "$1 is missing"; echo "input $(sha256sum "$1" | cut -c1-16) $1"; }

rm -rf "$OUT"
mkdir -p "$OUT"
start=$(date +%s)

# netlists, parasitics and views
top_netlist=$SIGNOFF_OUT/cdec_top/layout/final.v
slice_netlist=$SIGNOFF_OUT/cdec_slice/layout/final.v
need "$top_netlist"
need "$slice_netlist"
for corner in SS FF; do
  need "$SIGNOFF_OUT/cdec_top/parasitics/$corner.spef"
  need "$SIGNOFF_OUT/cdec_slice/parasitics/$corner.spef"
done
changed=0
for role in slow fast; do
  need "$VIEWS/cdec_slice_$role.lib"
  if [ -n "$CASE" ]; then
    test -f "$CASE" || fail "no case $CASE"
    sed -f "$CASE" "$VIEWS/cdec_slice_$role.lib" > "$OUT/cdec_slice_$role.lib"
    cmp -s "$VIEWS/cdec_slice_$role.lib" "$OUT/cdec_slice_$role.lib" || changed=$((changed + 1))
  else
    cp "$VIEWS/cdec_slice_$role.lib" "$OUT/cdec_slice_$role.lib"
  fi
done
if [ -n "$CASE" ] && [ $changed -eq 0 ]; then
  fail "$CASE changes neither view"
fi

# one session for each mode, corner and reading of the slices
python3 -c 'import sys, tomllib
for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]:
    print(mode["name"], *mode["sdc"])' "$ROOT/signoff/cdec_top.modes.toml" > "$OUT/modes" \
  || fail "no modes in signoff/cdec_top.modes.toml"
test -s "$OUT/modes" || fail "no modes"
while read -r mode sdc; do
  for corner in SS FF; do
    for reading in flat view; do
      echo "$reading $mode $corner $ROOT/$sdc"
    done
  done
done < "$OUT/modes" > "$OUT/sessions"

session() {
  local reading=$1 mode=$2 corner=$3 sdc=$4
  local role=slow
  test "$corner" = FF && role=fast
  local spef="- $SIGNOFF_OUT/cdec_top/parasitics/$corner.spef"
  local netlists=$top_netlist
  local view=$OUT/cdec_slice_$role.lib
  if [ "$reading" = flat ]; then
    for slice in u_slice0 u_slice1 u_slice2 u_slice3; do
      spef="$spef $slice $SIGNOFF_OUT/cdec_slice/parasitics/$corner.spef"
    done
    netlists="$top_netlist $slice_netlist"
    view=
  fi
  local base=$OUT/${reading}_${mode}_$corner
  BOUNDARY_NETLISTS="$netlists" BOUNDARY_SPEF="$spef" BOUNDARY_VIEW="$view" BOUNDARY_CORNER=$corner \
    BOUNDARY_MODE=$mode BOUNDARY_SDC=$sdc BOUNDARY_PINS=$base.csv BOUNDARY_REPORT=$base.rpt \
    "$LAYOUT_EXE" -threads 1 -exit "$ROOT/scripts/boundary_timing.tcl" > "$base.log" 2>&1 \
    && echo 0 > "$base.status" || echo $? > "$base.status"
}
while read -r reading mode corner sdc; do
  while [ "$(jobs -pr | wc -l)" -ge "$THREADS" ]; do
    wait -n || true
  done
  session "$reading" "$mode" "$corner" "$sdc" &
done < "$OUT/sessions"
wait
echo "$NAME: $(wc -l < "$OUT/sessions") sessions in $(( $(date +%s) - start )) s"

python3 "$ROOT/scripts/liberty_compare.py" --sessions "$OUT/sessions" --folder "$OUT" --bound "$BOUND" \
  > "$OUT/compare.txt" && result=0 || result=$?
cat "$OUT/compare.txt"
echo "$NAME: $(( $(date +%s) - start )) s, reports in $OUT"

if [ -n "$CASE" ]; then
  if [ $result -eq 1 ] && grep -q '^liberty_compare: FAIL .* more optimistic than' "$OUT/compare.txt"; then
    echo "$NAME: $CASE fails the bound, as expected"
    exit 0
  fi
  fail "$CASE was not found"
fi
test $result -eq 0 || fail "comparison"
echo "$NAME: PASS"
