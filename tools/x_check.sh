#!/bin/sh
# Four-state run of tb/x_check_tb.sv on the RTL
# With a patch as argument, the patch is applied to a copy of rtl/ and the run must
# report the output that the patch names on its line "Unknown output: NAME".
# CHECK_RTL and TESTBENCH replace rtl/ and tb/x_check_tb.sv.
set -e
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/x_check}
CHECK_RTL=${CHECK_RTL:-$ROOT/rtl}
TESTBENCH=${TESTBENCH:-$ROOT/tb/x_check_tb.sv}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_EXE=${SIM_EXE:-poppy}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PATCH=$1

for source in "$CHECK_RTL/cdec_pkg.sv" "$CHECK_RTL/cdec_top.sv" "$TESTBENCH"; do
  test -s "$source" || { echo "x_check: $source is missing"; exit 1; }
done
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r "$CHECK_RTL" "$OUT/rtl"
if [ -n "$PATCH" ]; then
  patch --quiet -p1 -d "$OUT" < "$PATCH"
fi

# package first, then the fault package that both macro models read
{
  echo "$OUT/rtl/cdec_pkg.sv"
  echo "$ROOT/models/cdec_sram_fault_pkg.sv"
  echo "$ROOT/models/fakeregfile_128x64.sv"
  echo "$ROOT/models/fakeram7_64x256.sv"
  echo "$CELLS"
  ls "$OUT"/rtl/*.sv | grep -v '/cdec_pkg\.sv$'
  echo "$TESTBENCH"
} > "$OUT/files.f"

# The cell model's timing checks are off, since this run has no delays. The RTL's
# assertions are left to the functional benches, because their disable iff reads the
# pipelined core reset, which is unknown for the first few cycles of a four-state run.
set +e
"$SIM_EXE" sim -f "$OUT/files.f" --top x_check_tb --threads 4 -nospecify --no-assert --seed 1 \
  > "$OUT/sim.log" 2>&1
status=$?
set -e
summary=$(grep '^x_check: [0-9]* checks' "$OUT/sim.log" || true)
echo "${summary:-x_check: no summary line}"

if [ -z "$PATCH" ]; then
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    tail -30 "$OUT/sim.log"
    exit 1
  fi
  exit 0
fi

# The broken copy passes this run only if the bench reports the output that its patch names.
expected=$(sed -n 's/^Unknown output: //p' "$PATCH" | head -1)
if [ $status -eq 1 ] && [ -n "$expected" ] && grep -q "^x_check: $expected is " "$OUT/sim.log"; then
  grep "^x_check: $expected is " "$OUT/sim.log" | head -1
  echo "x_check: $PATCH leaves $expected unknown, as expected"
  exit 0
fi
tail -30 "$OUT/sim.log"
echo "x_check: $PATCH did not leave ${expected:-the named output} unknown"
exit 1
