#!/bin/sh
# Memory BIST over the TAP on the top's final netlist with the slices' final netlists
# Usage: mbist_netlist.sh [routed|placed] [signatures|wait] [CASE]
# routed reads both levels' netlists from their sign-off runs (SLICE_SIGNOFF and
# TOP_SIGNOFF, by default under SIGNOFF_OUT); placed takes the top from its
# placed database, or TOP_DB. TESTBENCH replaces tb/mbist_netlist_tb.sv. A CASE
# is a bad input that the test must fail on: a stuck macro for signatures, an
# early done edge for wait.
set -e
SOURCE=${1:-routed}
TEST=${2:-signatures}
CASE=$3
ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_EXE=${SIM_EXE:-poppy}
LAYOUT_EXE=${LAYOUT_EXE:-laypnr}
THREADS=${THREADS:-4}
SIM_TIMEOUT=${SIM_TIMEOUT:-300}
SIGNOFF_OUT=${SIGNOFF_OUT:-$ROOT/build/signoff}
SLICE_SIGNOFF=${SLICE_SIGNOFF:-$SIGNOFF_OUT/cdec_slice}
TOP_SIGNOFF=${TOP_SIGNOFF:-$SIGNOFF_OUT/cdec_top}
TESTBENCH=${TESTBENCH:-$ROOT/tb/mbist_netlist_tb.sv}
STUCK_CASE=${STUCK_CASE:-$ROOT/tests/cases/mbist_netlist_stuck.txt}
DONE_EDGE_CASE=${DONE_EDGE_CASE:-$ROOT/tests/cases/mbist_done_edge.txt}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
NAME=${CHECK_LABEL:+$CHECK_LABEL-}$SOURCE
test "$TEST" = signatures || NAME=$NAME-$TEST
test -z "$CASE" || NAME=$NAME-case
OUT=${OUT:-$ROOT/build/own_checks/mbist_netlist/$NAME}

fail() { echo "mbist_netlist $NAME: FAIL $1"; exit 1; }
need() { test -s "$1" || fail "$1 is missing"; echo "input $(date -r "$1" '+%Y-%m-%d %H:%M') $1"; }
first_line() { grep -v '^#' "$1" | head -1; }
seconds() { date +%s.%N; }

rm -rf "$OUT"
mkdir -p "$OUT"
case $TEST in
  signatures)
    test -z "$CASE" || STUCK_CASE=$CASE
    test -s "$STUCK_CASE" || fail "no case $STUCK_CASE"
    stuck=$(first_line "$STUCK_CASE")
    test -n "$stuck" || fail "$STUCK_CASE names no macro"
    ;;
  wait)
    test -z "$CASE" || DONE_EDGE_CASE=$CASE
    test -s "$DONE_EDGE_CASE" || fail "no case $DONE_EDGE_CASE"
    done_edge=$(first_line "$DONE_EDGE_CASE")
    test "$done_edge" -gt 13 2>/dev/null || fail "$DONE_EDGE_CASE gives no tck edge after 13"
    ;;
  *)
    fail "no test '$TEST' (signatures or wait)"
    ;;
esac
need "$ROOT/tests/cases/mbist.hex"
test -s "$TESTBENCH" || fail "$TESTBENCH is missing"

# netlists
slice_netlist=$SLICE_SIGNOFF/layout/final.v
need "$slice_netlist"
if [ "$SOURCE" = placed ]; then
  placed=${TOP_DB:-$ROOT/build/flow/cdec_top/results/asap7/cdec_top/base/3_place.odb}
  need "$placed"
  top_netlist=$OUT/cdec_top.v
  PLACED_DB=$placed PLACED_LIBERTY= PLACED_NETLIST=$top_netlist \
    "$LAYOUT_EXE" -threads "$THREADS" -exit "$ROOT/scripts/placed_views.tcl" > "$OUT/placed_views.log" 2>&1 \
    || { tail -20 "$OUT/placed_views.log"; fail "no netlist from $placed"; }
elif [ "$SOURCE" = routed ]; then
  top_netlist=$TOP_SIGNOFF/layout/final.v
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
  echo "$TESTBENCH"
} > "$OUT/files.f"

# One simulation, stopped after SIM_TIMEOUT seconds
run() {
  label=$1
  shift
  start=$(seconds)
  set +e
  (cd "$ROOT" && timeout -k 10 "$SIM_TIMEOUT" "$SIM_EXE" sim -f "$OUT/files.f" --top mbist_netlist_tb \
    --threads "$THREADS" --build-threads "$THREADS" -nospecify --seed 1 "$@") > "$OUT/$label.log" 2>&1
  status=$?
  set -e
  printf 'mbist_netlist %s: %s run, exit %d, %.1f s\n' "$NAME" "$label" $status "$(echo "$(seconds) - $start" | bc)"
  test $status -ne 124 || echo "  stopped after $SIM_TIMEOUT s"
  grep '^mbist_netlist: ' "$OUT/$label.log" | sed 's/^/  /' || true
  return $status
}

# The last run passes on exit 0 with its PASS line, no error and every line asked for.
passed() {
  log=$OUT/$1.log
  shift
  test "$status" -eq 0 || { echo "  exit $status"; return 1; }
  grep -q '^mbist_netlist: PASS$' "$log" || { echo "  $log has no PASS line"; return 1; }
  ! grep -q 'ERROR' "$log" || { echo "  $log has errors"; return 1; }
  for line in "$@"; do
    grep -q "$line" "$log" || { echo "  $log has no line '$line'"; return 1; }
  done
}

macros() { test "$(grep -c "^mbist_netlist: macro .* MBIST_RESULT $1\$" "$OUT/$2.log")" -eq 12; }

if [ "$TEST" = signatures ]; then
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
  passed clean || clean=1
  faulty=0
  run stuck +stuck="$stuck" +expect_stuck="$stuck" || faulty=1
  passed stuck || faulty=1
  test $clean -eq 0 || fail "clean run"
  test $faulty -eq 0 || fail "run with $stuck stuck"
  echo "mbist_netlist $NAME: PASS"
  exit 0
fi

before=$((done_edge - 1))
if [ -n "$CASE" ]; then
  run edge_$before +scenario=done_edge +capture_edge=$before +expect_done=0 || true
  if run edge_$done_edge +scenario=done_edge +capture_edge=$done_edge +expect_done=1; then
    fail "done read 1 at tck edge $done_edge"
  fi
  grep -q "ERROR .*tck edge $done_edge reads done 0, expected 1" "$OUT/edge_$done_edge.log" \
    || fail "the run with done expected at tck edge $done_edge did not fail on done"
  if run no_reset +scenario=core_reset +reset_cycles=0; then
    fail "the run without a core reset passed"
  fi
  grep -q 'ERROR .*after the core reset, expected 0x0' "$OUT/no_reset.log" \
    || fail "the run without a core reset did not fail on MBIST_RESULT"
  if run test_mode_0 +scenario=test_mode +test_mode_value=0; then
    fail "the run with test_mode left at 0 passed"
  fi
  grep -q 'ERROR .*TEST_MODE reads 0, expected 1' "$OUT/test_mode_0.log" \
    && grep -q 'ERROR .*pass flags 1*, expected 0*$' "$OUT/test_mode_0.log" \
    || fail "the run with test_mode left at 0 did not fail on it"
  echo "mbist_netlist: $CASE fails at tck edge $done_edge, and the runs without a core reset or test mode fail, as expected"
  exit 0
fi

failed=""
run edge_$before +scenario=done_edge +capture_edge=$before +expect_done=0 || true
passed edge_$before "^mbist_netlist: Capture-DR at tck edge $before after MBIST_START reads done 0, MBIST_RESULT 0x0\$" \
  || failed="$failed edge_$before"
run edge_$done_edge +scenario=done_edge +capture_edge=$done_edge +expect_done=1 || true
passed edge_$done_edge "^mbist_netlist: Capture-DR at tck edge $done_edge after MBIST_START reads done 1, " \
  || failed="$failed edge_$done_edge"
run core_reset +scenario=core_reset || true
{ passed core_reset '^mbist_netlist: rst_n low for ' '^mbist_netlist: \([2-9]\|[1-9][0-9][0-9]*\) scans after the core reset$' \
    '^mbist_netlist: l2_ready differed from 1 at 0 clk edges' && macros '0x[0-9a-f]*' core_reset; } \
  || failed="$failed core_reset"
run test_mode +scenario=test_mode || true
{ passed test_mode '^mbist_netlist: TEST_MODE reads 1$' && macros 0x1 test_mode; } || failed="$failed test_mode"
test -z "$failed" || fail "runs:$failed"
echo "mbist_netlist $NAME: PASS"
