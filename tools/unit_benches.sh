#!/bin/bash
# Unit testbenches in poppy, one line for each run
# With a sed script as argument, the script is applied to a copy of the RTL file
# that its line "# File: NAME" names. The run on its line "# Run: NAME" must then
# fail, and its log must hold a line that begins as its line "# Failure: TEXT".
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/unit}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_EXE=${SIM_EXE:-poppy}
THREADS=${THREADS:-4}
RUN_TIMEOUT=${RUN_TIMEOUT:-120}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MBIST_HEX=$ROOT/tests/cases/mbist.hex
CASE=${1:-}

fail() { echo "unit_benches: FAIL $1"; exit 1; }
header() { sed -n "s/^# $1: //p" "$CASE" | head -1; }
now() { date +%s.%N; }

# sources, on a copy of rtl/ that a case may change
if [ -n "$CASE" ]; then
  test -s "$CASE" || fail "no case $CASE"
  case_file=$(header File)
  case_run=$(header Run)
  case_failure=$(header Failure)
  test -n "$case_file" && test -n "$case_run" && test -n "$case_failure" || \
    fail "$CASE needs the lines '# File:', '# Run:' and '# Failure:'"
  OUT=$OUT/case
else
  OUT=$OUT/runs
fi
rm -rf "$OUT"
mkdir -p "$OUT/logs"
cp -r "$ROOT/rtl" "$OUT/rtl"
if [ -n "$CASE" ]; then
  test -f "$OUT/$case_file" || fail "$CASE names $case_file, which is not in rtl/"
  sed -f "$CASE" "$ROOT/$case_file" > "$OUT/$case_file"
  cmp -s "$ROOT/$case_file" "$OUT/$case_file" && fail "$CASE leaves $case_file unchanged"
fi

{
  echo "$OUT/rtl/cdec_pkg.sv"
  echo "$ROOT/models/cdec_sram_fault_pkg.sv"
  echo "$ROOT/models/fakeregfile_128x64.sv"
  echo "$ROOT/models/fakeram7_64x256.sv"
  echo "$CELLS"
  ls "$OUT"/rtl/*.sv | grep -v '/cdec_pkg\.sv$'
} > "$OUT/rtl.f"

# the top's own units with stand-in slices in place of cdec_slice
{
  grep -v '/cdec_slice\.sv$' "$OUT/rtl.f"
  echo "$ROOT/tb/unit/top_units/cdec_slice_standin.sv"
} > "$OUT/top_units.f"

# A run passes on exit status 0 with its pass line and any required line, and
# no line that begins with ERROR:, FATAL: or FAIL. A run past its time limit fails.
passed=0
failed=0

run() {
  local name=$1 pass_line=$2 required=$3
  shift 3
  local log=$OUT/logs/$name.log
  local start status reason seconds
  if [ -n "$CASE" ] && [ "$name" != "$case_run" ]; then
    return
  fi
  start=$(now)
  timeout --kill-after=10 "$RUN_TIMEOUT" "$SIM_EXE" sim --threads "$THREADS" --build-threads "$THREADS" \
    "$@" > "$log" 2>&1
  status=$?
  seconds=$(echo "$start $(now)" | awk '{ printf "%.1f", $2 - $1 }')
  reason=
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    reason="no end within $RUN_TIMEOUT s"
  elif [ $status -ne 0 ]; then
    reason="exit status $status: $(grep -m1 -E '^(ERROR:|FATAL:|FAIL( |$))|error' "$log")"
  elif ! grep -qxF "$pass_line" "$log"; then
    reason="no line '$pass_line'"
  elif grep -qE '^(ERROR:|FATAL:|FAIL( |$))' "$log"; then
    reason=$(grep -m1 -E '^(ERROR:|FATAL:|FAIL( |$))' "$log")
  elif [ -n "$required" ] && ! grep -qxF "$required" "$log"; then
    reason="no line '$required'"
  fi
  if [ -z "$reason" ]; then
    passed=$((passed + 1))
    echo "pass  $name  $seconds s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $seconds s  ($reason; log: $log)"
  fi
}

bench() { echo "-f $OUT/rtl.f $ROOT/tb/unit/$1.sv --top $1"; }

runs() {
  run mbist "PASS cdec_mbist_tb" "" $(bench cdec_mbist_tb) --seed 1 +mbist_hex="$MBIST_HEX"
  run tap "PASS cdec_tap_tb" "" $(bench cdec_tap_tb) --seed 1 +mbist_hex="$MBIST_HEX"
  for seed in 1 2 3; do
    run decode_seed$seed "PASS" "" $(bench cdec_slice_decode_tb) --seed $seed +seed=$seed
  done
  for lanes in 8 4; do
    for seed in 1 2; do
      run gather_${lanes}_lanes_seed$seed "PASS" "FIGURE gather_lanes $lanes" \
        $(bench cdec_slice_gather_tb) -G GATHER_LANES=$lanes --seed $seed
    done
  done

  # Registers start at 0 here. The RTL's assertions are disabled by the
  # pipelined core reset, which is unknown for its first cycles in four states.
  for seed in 1 2; do
    run top_units_seed$seed "PASS top units bench" "" -f "$OUT/top_units.f" \
      "$ROOT/tb/unit/top_units/cdec_top_units_tb.sv" --top cdec_top_units_tb --x-initial 0 --seed $seed
  done
}

if [ -z "$CASE" ]; then
  runs
  echo "unit_benches: $((passed + failed)) runs, $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# the case: only its run, which must fail for the reason that the case gives
runs
test $((passed + failed)) -eq 1 || fail "$CASE names no run '$case_run'"
test $failed -eq 1 || fail "$CASE passed $case_run"
log=$OUT/logs/$case_run.log
grep -q "^$case_failure" "$log" || fail "$case_run failed, but with no line '$case_failure...'"
grep "^$case_failure" "$log" | head -5
echo "unit_benches: $CASE fails $case_run, as expected"
