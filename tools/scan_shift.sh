#!/bin/sh
# Scan shift simulation of a placed level through every chain, after the chain trace
# With a test case as second argument, the slice netlist gets the case's scan
# inputs swapped, and both the trace and the simulation must find the fault.
# SLICE_DB, SLICE_CHAINS, TOP_DB and TOP_CHAINS replace a level's placed
# database and chain report, TESTBENCH replaces tb/scan_shift_tb.sv, and
# CHECK_LABEL names the run.
set -e
LEVEL=$1
CASE=$2
ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_EXE=${SIM_EXE:-poppy}
LAYOUT_EXE=${LAYOUT_EXE:-laypnr}
THREADS=${THREADS:-4}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
TESTBENCH=${TESTBENCH:-$ROOT/tb/scan_shift_tb.sv}
NAME=${CHECK_LABEL:-$LEVEL}

case "$LEVEL" in
  cdec_slice) parts=cdec_slice; chain_count=4; define= ;;
  cdec_top) parts="cdec_slice cdec_top"; chain_count=16; define=-DSCAN_SHIFT_TOP ;;
  *) echo "scan_shift: no level '$LEVEL' (cdec_slice or cdec_top)"; exit 1 ;;
esac
if [ -n "$CASE" ]; then
  OUT=${OUT:-$ROOT/build/scan_shift/${NAME}_case}
  test -f "$CASE" || { echo "scan_shift: no case $CASE"; exit 1; }
else
  OUT=${OUT:-$ROOT/build/scan_shift/$NAME}
fi
placed() {
  case $1 in
    cdec_slice) echo "${SLICE_DB:-$ROOT/build/flow/$1/results/asap7/$1/base/3_place.odb}" ;;
    cdec_top) echo "${TOP_DB:-$ROOT/build/flow/$1/results/asap7/$1/base/3_place.odb}" ;;
  esac
}
report() {
  case $1 in
    cdec_slice) echo "${SLICE_CHAINS:-$ROOT/build/flow/$1/reports/asap7/$1/base/scan_chains.tsv}" ;;
    cdec_top) echo "${TOP_CHAINS:-$ROOT/build/flow/$1/reports/asap7/$1/base/scan_chains.tsv}" ;;
  esac
}
seconds() { date +%s.%N; }

# A flow run that rewrites a database or report during this run fails it.
for part in $parts; do
  for file in $(placed $part) $(report $part); do
    test -f "$file" || { echo "scan_shift: $file is missing"; exit 1; }
  done
done
stamps() { for part in $parts; do stat -c '%n %Y' "$(placed $part)" "$(report $part)"; done; }
before=$(stamps)

rm -rf "$OUT"
mkdir -p "$OUT"

# netlists of the placed databases, and the chain reports beside them
start=$(seconds)
for part in $parts; do
  if ! PLACED_DB=$(placed $part) PLACED_NETLIST=$OUT/$part.v \
      "$LAYOUT_EXE" -exit "$ROOT/tools/eqcheck/write_netlist.tcl" > "$OUT/$part.netlist.log" 2>&1 \
      || [ ! -s "$OUT/$part.v" ]; then
    tail -20 "$OUT/$part.netlist.log"
    echo "scan_shift: no netlist of $part"
    exit 1
  fi
  cp "$(report $part)" "$OUT/$part.scan_chains.tsv"
done
if [ -n "$CASE" ]; then
  mv "$OUT/cdec_slice.v" "$OUT/cdec_slice.placed.v"
  python3 "$ROOT/scripts/scan_swap_inputs.py" --case "$CASE" --report "$OUT/cdec_slice.scan_chains.tsv" \
    --netlist "$OUT/cdec_slice.placed.v" --out "$OUT/cdec_slice.v"
fi
netlists=
for part in $parts; do
  netlists="$netlists $OUT/$part.v"
done
python3 "$ROOT/scripts/cell_variants.py" --models "$CELLS"/asap7sc7p5t_*.v --netlist $netlists \
  --out "$OUT/cell_variants.v"

# chain description, traced through the netlists against the reports
partition=
if [ "$LEVEL" = cdec_top ]; then
  partition="--partition cdec_slice=$OUT/cdec_slice.scan_chains.tsv"
fi
set +e
python3 "$ROOT/scripts/chain_description.py" $(for netlist in $netlists; do echo --netlist $netlist; done) \
  $(for model in "$CELLS"/asap7sc7p5t_*.v "$ROOT"/models/fakeram7_64x256.sv "$ROOT"/models/fakeregfile_128x64.sv; do
      echo --cells $model; done) \
  --top $LEVEL --report "$OUT/$LEVEL.scan_chains.tsv" $partition --chains $chain_count --out "$OUT" \
  > "$OUT/chains.log" 2>&1
trace_status=$?
set -e
trace_time=$(echo "$(seconds) - $start" | bc)
cat "$OUT/chains.log"

# Cell timing checks are off, since the netlist runs without delays. Every flop
# starts unknown, so a chain that does not shift stays unknown at scan_out.
{
  ls "$CELLS"/asap7sc7p5t_*.v
  echo "$OUT/cell_variants.v"
  echo "$ROOT/models/cdec_sram_fault_pkg.sv"
  echo "$ROOT/models/fakeregfile_128x64.sv"
  echo "$ROOT/models/fakeram7_64x256.sv"
  for netlist in $netlists; do echo "$netlist"; done
  echo "$TESTBENCH"
} > "$OUT/files.f"
start=$(seconds)
sim_status=1
if [ -s "$OUT/expected.mem" ]; then
  set +e
  "$SIM_EXE" sim -f "$OUT/files.f" $define --top scan_shift_tb --threads "$THREADS" -nospecify --seed 1 \
    +chains="$OUT/expected.mem" > "$OUT/sim.log" 2>&1
  sim_status=$?
  set -e
else
  echo "scan_shift: no chain description to simulate" > "$OUT/sim.log"
fi
sim_time=$(echo "$(seconds) - $start" | bc)
grep '^scan_shift: ' "$OUT/sim.log" | grep -v '^scan_shift: chain [0-9]*: ' || true
printf 'scan_shift %s: trace and netlists %.1f s, simulation %.1f s\n' "$NAME" "$trace_time" "$sim_time"

if [ "$(stamps)" != "$before" ]; then
  echo "scan_shift: the flow rewrote a placed database or chain report during this run"
  exit 1
fi
summary=$(grep '^scan_shift: [0-9]* chains, ' "$OUT/sim.log" || true)

if [ -z "$CASE" ]; then
  if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ] || ! grep -q '^scan_shift: PASS$' "$OUT/sim.log"; then
    tail -20 "$OUT/sim.log"
    echo "scan_shift $NAME: FAIL"
    exit 1
  fi
  echo "scan_shift $NAME: every chain shifts as described"
  exit 0
fi

# the failing case: both checks must run to their end and find the fault
if [ $trace_status -eq 1 ] && grep -q 'the netlist and the reports differ' "$OUT/chains.log" \
    && [ $sim_status -ne 0 ] && [ -n "$summary" ] && ! echo "$summary" | grep -q ' 0 mismatches$'; then
  echo "scan_shift: $CASE is found by the trace and by the simulation, as expected"
  exit 0
fi
tail -20 "$OUT/sim.log"
echo "scan_shift: $CASE was not found by both checks"
exit 1
