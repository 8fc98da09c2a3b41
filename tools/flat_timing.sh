#!/bin/sh
# Flat timing of a level with its four slices, every sign-off mode at SS and FF
# Usage: flat_timing.sh LEVEL [routed|placed] [CASE]
# The modes and their variables come from MODES_FILE (by default the level's
# signoff/LEVEL.modes.toml; a speed grade's file gives its period).
# routed reads the sign-off run's netlists and parasitics of each level
# (SLICE_SIGNOFF and TOP_SIGNOFF, by default under SIGNOFF_OUT); placed
# takes the top from its placed database (or TOP_DB, a later stage) with
# estimated wires and the slices as routed. With a sed script as CASE, the slice netlist is edited by it and the
# func mode at SS must fail setup. With ENDPOINTS set to a folder, each session
# also writes its failing endpoints to ENDPOINTS/MODE_CORNER.tsv.
set -e
LEVEL=$1
SOURCE=${2:-routed}
CASE=$3
ROOT=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LAYOUT_EXE=${LAYOUT_EXE:-laypnr}
THREADS=${THREADS:-4}
SIGNOFF_OUT=${SIGNOFF_OUT:-$ROOT/build/signoff}
SLICE_SIGNOFF=${SLICE_SIGNOFF:-$SIGNOFF_OUT/cdec_slice}
TOP_SIGNOFF=${TOP_SIGNOFF:-$SIGNOFF_OUT/cdec_top}
MODES_FILE=${MODES_FILE:-$ROOT/signoff/$LEVEL.modes.toml}
SLICES="u_slice0 u_slice1 u_slice2 u_slice3"
NAME=${CHECK_LABEL:-$LEVEL}-$SOURCE
if [ -n "$CASE" ]; then
  NAME=$NAME-case
fi
OUT=${OUT:-$ROOT/build/own_checks/flat_timing/$NAME}
ENDPOINTS=${ENDPOINTS:-}

fail() { echo "flat_timing $NAME: FAIL $1"; exit 1; }
need() { test -s "$1" || fail "$1 is missing"; echo "input $(date -r "$1" '+%Y-%m-%d %H:%M') $1"; }

case "$LEVEL" in
  cdec_slice) partitions= ;;
  cdec_top) partitions='u_slice*' ;;
  *) fail "no level '$LEVEL' (cdec_slice or cdec_top)" ;;
esac
rm -rf "$OUT"
mkdir -p "$OUT"
if [ -n "$ENDPOINTS" ]; then
  mkdir -p "$ENDPOINTS"
fi
start=$(date +%s)

# slice netlist and parasitics from its sign-off run
slice_netlist=$SLICE_SIGNOFF/layout/final.v
need "$slice_netlist"
for corner in SS FF; do
  need "$SLICE_SIGNOFF/parasitics/$corner.spef"
done
if [ -n "$CASE" ]; then
  test -f "$CASE" || fail "no case $CASE"
  sed -f "$CASE" "$slice_netlist" > "$OUT/cdec_slice.v"
  cmp -s "$slice_netlist" "$OUT/cdec_slice.v" && fail "$CASE changes nothing in $slice_netlist"
  slice_netlist=$OUT/cdec_slice.v
fi

# the top's netlist and parasitics
if [ "$LEVEL" = cdec_top ]; then
  if [ "$SOURCE" = placed ]; then
    placed=${TOP_DB:-$ROOT/build/flow/cdec_top/results/asap7/cdec_top/base/3_place.odb}
    slice_views=$ROOT/build/flow/cdec_slice/results/asap7/cdec_slice/base/cdec_slice_slow.lib
    need "$placed"
    need "$slice_views"
    kit=$FLOW_HOME/platforms/asap7/lib/NLDM
    libraries="$(ls $kit/asap7sc7p5t_*VT_SS_nldm_2*.lib* | grep -v -e _SRAM_ -e SIMPLE_RVT_SS_nldm_250) $kit/fakeregfile_128x64.lib $slice_views"
    PLACED_DB=$placed PLACED_LIBERTY="$libraries" PLACED_NETLIST=$OUT/cdec_top.v PLACED_SPEF=$OUT/cdec_top.spef \
      "$LAYOUT_EXE" -threads "$THREADS" -exit "$ROOT/scripts/placed_views.tcl" > "$OUT/placed_views.log" 2>&1 \
      || { tail -20 "$OUT/placed_views.log"; fail "no netlist or parasitics from $placed"; }
    top_netlist=$OUT/cdec_top.v
    top_spef() { echo "$OUT/cdec_top.spef"; }
  elif [ "$SOURCE" = routed ]; then
    top_netlist=$TOP_SIGNOFF/layout/final.v
    top_spef() { echo "$TOP_SIGNOFF/parasitics/$1.spef"; }
  else
    fail "no source '$SOURCE' (routed or placed)"
  fi
  need "$top_netlist"
  for corner in SS FF; do
    need "$(top_spef $corner)"
  done
  for slice in $SLICES; do
    grep -q "^ *cdec_slice $slice " "$top_netlist" || fail "$top_netlist has no cdec_slice $slice"
  done
  test "$(grep -c '^ *cdec_slice ' "$top_netlist")" -eq 4 || fail "$top_netlist does not hold exactly four slices"
  netlists="$top_netlist $slice_netlist"
else
  test "$SOURCE" = routed || fail "the slice is read as routed only"
  netlists=$slice_netlist
fi

# modes of the level's sign-off configuration, or func alone for a case
if [ -n "$CASE" ]; then
  modes="func - constraints/$LEVEL/func.sdc"
  corners=SS
else
  modes=$(python3 -c 'import sys, tomllib
for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]:
    variables = ",".join(f"{key}={value}" for key, value in mode.get("vars", {}).items())
    print(mode["name"], variables or "-", *mode["sdc"])' "$MODES_FILE") || fail "no modes in $MODES_FILE"
  corners="SS FF"
fi

# one session for each mode and corner
echo "$modes" | while read -r mode variables sdc; do
  for corner in $corners; do
    echo "$mode $corner $variables $ROOT/$sdc"
  done
done > "$OUT/sessions"
test -s "$OUT/sessions" || fail "no sessions"
session() {
  mode=$1 corner=$2 variables=$3 sdc=$4
  if [ "$LEVEL" = cdec_top ]; then
    spef="- $(top_spef $corner)"
    for slice in $SLICES; do
      spef="$spef $slice $SLICE_SIGNOFF/parasitics/$corner.spef"
    done
  else
    spef="- $SLICE_SIGNOFF/parasitics/$corner.spef"
  fi
  test "$variables" = - && variables=
  endpoints=
  if [ -n "$ENDPOINTS" ]; then
    endpoints=$ENDPOINTS/${mode}_$corner.tsv
    rm -f "$endpoints"
  fi
  env $(echo "$variables" | tr , ' ') ${endpoints:+FLAT_ENDPOINTS=$endpoints} FLAT_TOP=$LEVEL FLAT_NETLISTS="$netlists" FLAT_SPEF="$spef" FLAT_CORNER=$corner FLAT_MODE=$mode \
    FLAT_SDC=$sdc FLAT_PARTITIONS="$partitions" FLAT_CLOCK_LIMITS="600 100" \
    FLAT_REPORT=$OUT/${mode}_$corner.rpt \
    "$LAYOUT_EXE" -threads 1 -exit "$ROOT/scripts/flat_timing.tcl" > "$OUT/${mode}_$corner.log" 2>&1
  echo $? > "$OUT/${mode}_$corner.status"
}
running=0
while read -r mode corner variables sdc; do
  session "$mode" "$corner" "$variables" "$sdc" &
  running=$((running + 1))
  if [ $running -ge "$THREADS" ]; then
    wait
    running=0
  fi
done < "$OUT/sessions"
wait

# Every session must end in PASS with each of its figures printed. A case
# must run to its end and fail setup.
failed=0
boundary_lines=0
test "$LEVEL" = cdec_top && boundary_lines=4
printf '%-8s %-3s %10s %10s %10s %8s  %s\n' mode cor setup_ps hold_ps insert_ps skew_ps result
while read -r mode corner variables sdc; do
  log=$OUT/${mode}_$corner.log
  setup=$(sed -n "s/^flat: setup $mode $corner worst \([-0-9.]*\) ps.*/\1/p" "$log")
  hold=$(sed -n "s/^flat: hold $mode $corner worst \([-0-9.]*\) ps.*/\1/p" "$log")
  insertion=$(sed -n 's/^flat: clock insertion \([-0-9.]*\) ps, skew \([-0-9.]*\) ps.*/\1/p' "$log")
  skew=$(sed -n 's/^flat: clock insertion \([-0-9.]*\) ps, skew \([-0-9.]*\) ps.*/\2/p' "$log")
  result=PASS
  if [ "$(cat "$OUT/${mode}_$corner.status" 2>/dev/null)" != 0 ] || ! grep -q '^flat: PASS$' "$log"; then
    result=FAIL
  fi
  endpoint_figures=yes
  if [ -n "$ENDPOINTS" ]; then
    if [ "$(grep -c "^flat: \(setup\|hold\) $mode $corner tns " "$log")" -ne 2 ] || ! grep -q '^flat: endpoints ' "$log" \
        || ! test -s "$ENDPOINTS/${mode}_$corner.tsv"; then
      endpoint_figures=
    fi
  fi
  if [ -z "$setup" ] || [ -z "$hold" ] || [ -z "$insertion" ] || [ -z "$skew" ] || [ -z "$endpoint_figures" ] \
      || [ "$(grep -c '^flat: boundary ' "$log")" -ne $boundary_lines ]; then
    result="FAIL (figures missing)"
    failed=$((failed + 1))
  elif [ "$result" = FAIL ]; then
    failed=$((failed + 1))
  fi
  printf '%-8s %-3s %10s %10s %10s %8s  %s\n' "$mode" "$corner" "$setup" "$hold" "$insertion" "$skew" "$result"
  grep "^flat: \(setup\|hold\) $mode $corner tns " "$log" | sed 's/^flat: /  /' || true
  grep '^flat: boundary ' "$log" | sed 's/^flat: /  /' || true
  grep '^flat: FAIL ' "$log" | grep -v ' checks$' | sed 's/^flat: /  /' || true
done < "$OUT/sessions"
echo "flat_timing $NAME: $(wc -l < "$OUT/sessions") sessions in $(( $(date +%s) - start )) s, reports in $OUT"

if [ -n "$CASE" ]; then
  log=$OUT/func_SS.log
  if [ $failed -eq 1 ] && grep -q '^flat: FAIL setup slack ' "$log" && grep -q '^flat: clock insertion ' "$log"; then
    echo "flat_timing: $CASE fails setup, as expected"
    exit 0
  fi
  fail "$CASE was not found"
fi
test $failed -eq 0 || fail "$failed of $(wc -l < "$OUT/sessions") sessions"
echo "flat_timing $NAME: PASS"
