#!/bin/sh
# Generated stuck-at patterns on the slice netlist in poppy: load through the chains, capture, unload
# Usage: atpg_capture.sh [COUNT]
# Takes the model and pattern set of make atpg-cdec_slice and compares the
# first COUNT patterns' port values and unloaded chains with the expected ones.
set -e
COUNT=${1:-64}
ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_EXE=${SIM_EXE:-poppy}
THREADS=${THREADS:-4}
SIM_TIMEOUT=${SIM_TIMEOUT:-1200}
ATPG_OUT=${ATPG_OUT:-$ROOT/build/own_checks/atpg/cdec_slice}
NETLIST=${NETLIST:-$(cat "$ATPG_OUT/netlist.txt" 2>/dev/null)}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
OUT=${OUT:-$ROOT/build/own_checks/atpg/capture}

fail() { echo "atpg_capture: FAIL $1"; exit 1; }
seconds() { date +%s.%N; }
for file in "$ATPG_OUT/model.txt" "$ATPG_OUT/patterns.txt" "$NETLIST"; do
  test -s "$file" || fail "$file is missing (make atpg-cdec_slice first)"
done

rm -rf "$OUT"
mkdir -p "$OUT"
python3 "$ROOT/scripts/atpg_bench_vectors.py" --model "$ATPG_OUT/model.txt" --patterns "$ATPG_OUT/patterns.txt" \
  --count "$COUNT" --out "$OUT/vectors" \
  --inputs "in_valid mbist_clear mbist_read mbist_run mbist_value mbist_write out_ready in_config in_data mbist_addr" \
  --outputs "in_ready out_last out_valid mbist_fail mbist_signature out_data scan_out" || fail "no vectors"
python3 "$ROOT/scripts/cell_variants.py" --models "$CELLS"/asap7sc7p5t_*.v --netlist "$NETLIST" \
  --out "$OUT/cell_variants.v" || fail "no models of the LVT and SLVT cells"
{
  ls "$CELLS"/asap7sc7p5t_*.v
  echo "$OUT/cell_variants.v"
  echo "$ROOT/models/cdec_sram_fault_pkg.sv"
  echo "$ROOT/models/fakeregfile_128x64.sv"
  echo "$ROOT/models/fakeram7_64x256.sv"
  echo "$NETLIST"
  echo "$ROOT/tb/atpg_capture_tb.sv"
} > "$OUT/files.f"

start=$(seconds)
set +e
(cd "$ROOT" && timeout -k 10 "$SIM_TIMEOUT" "$SIM_EXE" sim -f "$OUT/files.f" --top atpg_capture_tb \
  --threads "$THREADS" --build-threads "$THREADS" -nospecify --seed 1 +vectors="$OUT/vectors") > "$OUT/sim.log" 2>&1
status=$?
set -e
printf 'atpg_capture: simulation exit %d, %.1f s\n' $status "$(echo "$(seconds) - $start" | bc)"
grep '^atpg_capture: ' "$OUT/sim.log" || tail -20 "$OUT/sim.log"
test $status -eq 0 || fail "simulation exit $status"
grep -q '^atpg_capture: PASS$' "$OUT/sim.log" || fail "responses differ from the pattern set"
echo "atpg_capture cdec_slice: PASS"
