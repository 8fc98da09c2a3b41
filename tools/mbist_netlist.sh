#!/bin/sh
# Memory BIST over the TAP on the top's final netlist with the slices' final netlists
# Usage: mbist_netlist.sh [routed|placed] [CASE]
# routed reads both levels' netlists from their sign-off runs; placed takes the
# top from its placed database, or TOP_DB. CASE names the macro whose model reads zeros.
# Without a case, a clean run and a run with that macro stuck and expected to
# fail must both pass; with it, the stuck run that expects every macro to pass
# must fail on that macro.
set -e
SOURCE=${1:-routed}
CASE=$2
ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_EXE=${SIM_EXE:-poppy}
LAYOUT_EXE=${LAYOUT_EXE:-laypnr}
THREADS=${THREADS:-4}
SIGNOFF_OUT=${SIGNOFF_OUT:-$ROOT/build/signoff}
STUCK_CASE=${STUCK_CASE:-$ROOT/tests/cases/mbist_netlist_stuck.txt}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
NAME=$SOURCE
if [ -n "$CASE" ]; then
  NAME=$SOURCE-case
  STUCK_CASE=$CASE
fi
OUT=${OUT:-$ROOT/build/own_checks/mbist_netlist/$NAME}

fail() { echo "mbist_netlist $NAME: FAIL $1"; exit 1; }
need() { test -s "$1" || fail "$1 is missing"; echo "input $(date -r "$1" '+%Y-%m-%d %H:%M') $1"; }
seconds() { date +%s.%N; }

rm -rf "$OUT"
mkdir -p "$OUT"
test -s "$STUCK_CASE" || fail "no case $STUCK_CASE"
stuck=$(grep -v '^#' "$STUCK_CASE" | head -1)
test -n "$stuck" || fail "$STUCK_CASE names no macro"
need "$ROOT/tests/cases/mbist.hex"

# netlists
slice_netlist=$SIGNOFF_OUT/cdec_slice/layout/final.v
need "$slice_netlist"
if [ "$SOURCE" = placed ]; then
  placed=${TOP_DB:-$ROOT/build/flow/cdec_top/results/asap7/cdec_top/base/3_place.odb}
  need "$placed"
  top_netlist=$OUT/cdec_top.v
  PLACED_DB=$placed PLACED_LIBERTY= PLACED_NETLIST=$top_netlist \
    "$LAYOUT_EXE" -threads "$THREADS" -exit "$ROOT/scripts/placed_views.tcl" > "$OUT/placed_views.log" 2>&1 \
    || { tail -20 "$OUT/placed_views.log"; fail "no netlist from $placed"; }
elif [ "$SOURCE" = routed ]; then
  top_netlist=$SIGNOFF_OUT/cdec_top/layout/final.v
else
  fail "no source '$SOURCE' (routed or placed)"
fi
need "$top_netlist"
test "$(grep -c '^ *cdec_slice u_slice[0-3] ' "$top_netlist")" -eq 4 || fail "$top_netlist does not hold the four slices"
python3 "$ROOT/scripts/cell_variants.py" --models "$CELLS"/asap7sc7p5t_*.v --netlist "$top_netlist" "$slice_netlist" \
  --out "$OUT/cell_variants.v" || fail "no models of the LVT and SLVT cells"

# Kit cell models, referenced where they stand, with their timing off, so
# every flop starts unknown and only reset and the run give it a value.
{
  ls "$CELLS"/asap7sc7p5t_*.v
  echo "$OUT/cell_variants.v"
  echo "$ROOT/models/cdec_sram_fault_pkg.sv"
  echo "$ROOT/models/fakeregfile_128x64.sv"
  echo "$ROOT/models/fakeram7_64x256.sv"
  echo "$top_netlist"
  echo "$slice_netlist"
  echo "$ROOT/tb/mbist_netlist_tb.sv"
} > "$OUT/files.f"

run() {
  label=$1
  shift
  start=$(seconds)
  set +e
  (cd "$ROOT" && "$SIM_EXE" sim -f "$OUT/files.f" --top mbist_netlist_tb --threads "$THREADS" -nospecify --seed 1 "$@") \
    > "$OUT/$label.log" 2>&1
  status=$?
  set -e
  printf 'mbist_netlist %s: %s run, exit %d, %.1f s\n' "$NAME" "$label" $status "$(echo "$(seconds) - $start" | bc)"
  grep '^mbist_netlist: ' "$OUT/$label.log" | sed 's/^/  /' || true
  return $status
}

if [ -n "$CASE" ]; then
  if run stuck_unexpected +stuck="$stuck"; then
    fail "the run with $stuck stuck passed"
  fi
  log=$OUT/stuck_unexpected.log
  if grep -q '^mbist_netlist: macro .* pass 0 ' "$log" && grep -q 'ERROR .*pass flags' "$log" \
      && grep -q 'mbist_netlist: FAIL with' "$log"; then
    echo "mbist_netlist: $CASE fails the run that expects every macro to pass, as expected"
    exit 0
  fi
  fail "the run with $stuck stuck did not fail on that macro"
fi

clean=0
run clean || clean=1
grep -q '^mbist_netlist: PASS$' "$OUT/clean.log" || clean=1
faulty=0
run stuck +stuck="$stuck" +expect_stuck="$stuck" || faulty=1
grep -q '^mbist_netlist: PASS$' "$OUT/stuck.log" || faulty=1
test $clean -eq 0 || fail "clean run"
test $faulty -eq 0 || fail "run with $stuck stuck"
echo "mbist_netlist $NAME: PASS"
