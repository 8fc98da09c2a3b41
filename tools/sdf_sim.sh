#!/bin/sh
# Timed simulation of the top's final netlist with its slices, delays and checks from the timer's SDF
# Usage: sdf_sim.sh tap|mbist|scan SS|FF [CASE]
# tap reads and writes every TAP data register at 50 MHz, mbist runs memory
# BIST at speed and reads the results through the TAP, scan shifts every
# chain at 100 MHz. The SDF comes from the sign-off runs' netlists and
# parasitics (TOP_SIGNOFF and SLICE_SIGNOFF, or TOP_NETLIST, SLICE_NETLIST,
# TOP_PARASITICS and SLICE_PARASITICS), and CHECKS_OFF lists the flops whose
# timing checks are left out. MBIST_TESTBENCH (tap and mbist) and
# SCAN_TESTBENCH replace the benches, and TESTBENCH replaces the one of the
# test run. A CASE file holds a bad input, and the run must then fail as the
# case says.
set -e
TEST=$1
CORNER=$2
CASE=$3
ROOT=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_EXE=${SIM_EXE:-poppy}
LAYOUT_EXE=${LAYOUT_EXE:-laypnr}
THREADS=${THREADS:-4}
SIM_TIMEOUT=${SIM_TIMEOUT:-2400}
SDF_TIMEOUT=${SDF_TIMEOUT:-1200}
SIGNOFF_OUT=${SIGNOFF_OUT:-$ROOT/build/signoff}
SLICE_SIGNOFF=${SLICE_SIGNOFF:-$SIGNOFF_OUT/cdec_slice}
TOP_SIGNOFF=${TOP_SIGNOFF:-$SIGNOFF_OUT/cdec_top}
TOP_NETLIST=${TOP_NETLIST:-$TOP_SIGNOFF/layout/final.v}
SLICE_NETLIST=${SLICE_NETLIST:-$SLICE_SIGNOFF/layout/final.v}
TOP_PARASITICS=${TOP_PARASITICS:-$TOP_SIGNOFF/parasitics}
SLICE_PARASITICS=${SLICE_PARASITICS:-$SLICE_SIGNOFF/parasitics}
TOP_CHAINS=${TOP_CHAINS:-$ROOT/build/flow/cdec_top/reports/asap7/cdec_top/base/scan_chains.tsv}
SLICE_CHAINS=${SLICE_CHAINS:-$ROOT/build/flow/cdec_slice/reports/asap7/cdec_slice/base/scan_chains.tsv}
CHECKS_OFF=${CHECKS_OFF:-$ROOT/tests/cases/sdf_sim_checks_off.txt}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
MACROS=fakeram7_64x256,fakeregfile_128x64
SLICES="u_slice0 u_slice1 u_slice2 u_slice3"
LABEL=${CHECK_LABEL:-cdec_top}
BASE=${SDF_SIM_OUT:-$ROOT/build/own_checks/sdf_sim}/$LABEL
NAME=$TEST-$CORNER
test -z "$CASE" || NAME=$NAME-case-$(basename "$CASE" .txt)
OUT=$BASE/$NAME

fail() { echo "sdf_sim $LABEL $NAME: FAIL $1"; exit 1; }
need() { test -s "$1" || fail "$1 is missing"; echo "input $(date -r "$1" '+%Y-%m-%d %H:%M') $1"; }
seconds() { date +%s.%N; }
since() { printf '%.1f' "$(echo "$(seconds) - $1" | bc)"; }

# The slow corner takes the SDF's maximum values, the fast corner its minimum.
case "$CORNER" in
  SS) pick=max ;;
  FF) pick=min ;;
  *) fail "no corner '$CORNER' (SS or FF)" ;;
esac
case "$TEST" in
  tap)
    bench=mbist_netlist_tb
    TESTBENCH=${TESTBENCH:-${MBIST_TESTBENCH:-$ROOT/tb/mbist_netlist_tb.sv}}
    plusargs="+scenario=registers"
    passed='^mbist_netlist: PASS$'
    ;;
  mbist)
    bench=mbist_netlist_tb
    TESTBENCH=${TESTBENCH:-${MBIST_TESTBENCH:-$ROOT/tb/mbist_netlist_tb.sv}}
    plusargs="+scenario=signatures"
    passed='^mbist_netlist: PASS$'
    ;;
  scan)
    bench=scan_shift_tb
    TESTBENCH=${TESTBENCH:-${SCAN_TESTBENCH:-$ROOT/tb/scan_shift_tb.sv}}
    plusargs=
    passed='^scan_shift: PASS$'
    ;;
  *) fail "no test '$TEST' (tap, mbist or scan)" ;;
esac

# A case gives the plusargs of its bad input, the check type and the instances
# that must show violations, and the bench's failure.
if [ -n "$CASE" ]; then
  test -s "$CASE" || fail "no case $CASE"
  field() { sed -n "s/^$1: *//p" "$CASE" | head -1; }
  case_plusargs=$(field plusargs)
  case_check=$(field check)
  case_instances=$(field instances)
  test -n "$case_plusargs" && test -n "$case_check" && test -n "$case_instances" \
    || fail "$CASE needs plusargs, check and instances lines"
fi

rm -rf "$OUT"
mkdir -p "$OUT" "$BASE/sdf"
start=$(seconds)

# inputs
need "$TOP_NETLIST"
need "$SLICE_NETLIST"
need "$TOP_PARASITICS/$CORNER.spef"
need "$SLICE_PARASITICS/$CORNER.spef"
need "$CHECKS_OFF"
need "$TESTBENCH"
need "$ROOT/tests/cases/mbist.hex"
for slice in $SLICES; do
  grep -q "^ *cdec_slice $slice " "$TOP_NETLIST" || fail "$TOP_NETLIST has no cdec_slice $slice"
done
test "$(grep -c '^ *cdec_slice ' "$TOP_NETLIST")" -eq 4 || fail "$TOP_NETLIST does not hold exactly four slices"

# SDF of the corner, written again whenever an input changed, by one run at a
# time. The timer reads the slice's parasitics once for each slice instance.
exec 9> "$BASE/sdf/cdec_top_$CORNER.lock"
flock 9 || fail "no lock on the SDF of $CORNER"
sdf=$BASE/sdf/cdec_top_$CORNER.sdf
stamp=$BASE/sdf/cdec_top_$CORNER.inputs
(
  cd "$ROOT"
  sha256sum "$TOP_NETLIST" "$SLICE_NETLIST" "$TOP_PARASITICS/$CORNER.spef" "$SLICE_PARASITICS/$CORNER.spef" \
    "$CHECKS_OFF" scripts/sdf_write.tcl scripts/sdf_checks_off.py
) > "$OUT/sdf.inputs"
if [ -s "$sdf" ] && cmp -s "$OUT/sdf.inputs" "$stamp"; then
  echo "sdf_sim $LABEL $NAME: SDF of $CORNER kept from an earlier run with the same inputs"
else
  rm -f "$stamp" "$sdf"
  spef="- $TOP_PARASITICS/$CORNER.spef"
  for slice in $SLICES; do
    spef="$spef $slice $SLICE_PARASITICS/$CORNER.spef"
  done
  sdf_start=$(seconds)
  set +e
  SDF_TOP=cdec_top SDF_NETLISTS="$TOP_NETLIST $SLICE_NETLIST" SDF_SPEF="$spef" SDF_CORNER=$CORNER \
    SDF_OUT=$BASE/sdf/cdec_top_$CORNER.all.sdf timeout -k 10 "$SDF_TIMEOUT" \
    "$LAYOUT_EXE" -threads "$THREADS" -exit "$ROOT/scripts/sdf_write.tcl" > "$BASE/sdf/write_$CORNER.log" 2>&1
  status=$?
  set -e
  grep '^sdf: ' "$BASE/sdf/write_$CORNER.log" | sed 's/^/  /' || true
  test $status -eq 0 && grep -q '^sdf: written ' "$BASE/sdf/write_$CORNER.log" \
    || fail "no SDF of $CORNER, exit $status (log $BASE/sdf/write_$CORNER.log)"
  python3 "$ROOT/scripts/sdf_checks_off.py" --list "$CHECKS_OFF" --sdf "$BASE/sdf/cdec_top_$CORNER.all.sdf" \
    --out "$sdf" > "$BASE/sdf/checks_off_$CORNER.log" 2>&1 \
    || { cat "$BASE/sdf/checks_off_$CORNER.log"; fail "the timing checks of $CHECKS_OFF were not left out"; }
  rm -f "$BASE/sdf/cdec_top_$CORNER.all.sdf"
  cp "$OUT/sdf.inputs" "$stamp"
  echo "sdf_sim $LABEL $NAME: SDF of $CORNER written in $(since "$sdf_start") s"
fi
sed 's/^sdf_checks_off: /  /' "$BASE/sdf/checks_off_$CORNER.log"
exec 9>&-

# Kit cell models, with the LVT and SLVT cells as whole copies of the RVT
# models, so that each keeps its specify block for the annotation.
python3 "$ROOT/scripts/cell_variants.py" --timed --models "$CELLS"/asap7sc7p5t_*.v \
  --netlist "$TOP_NETLIST" "$SLICE_NETLIST" --out "$OUT/cell_variants.v" || fail "no models of the LVT and SLVT cells"
{
  ls "$CELLS"/asap7sc7p5t_*.v
  echo "$OUT/cell_variants.v"
  echo "$ROOT/models/cdec_sram_fault_pkg.sv"
  echo "$ROOT/models/fakeregfile_128x64.sv"
  echo "$ROOT/models/fakeram7_64x256.sv"
  echo "$TOP_NETLIST"
  echo "$SLICE_NETLIST"
  echo "$TESTBENCH"
} > "$OUT/files.f"

# Scan: the chains traced through the final netlists against the flow's chain reports
define=
if [ "$TEST" = scan ]; then
  need "$TOP_CHAINS"
  need "$SLICE_CHAINS"
  cp "$TOP_CHAINS" "$OUT/cdec_top.scan_chains.tsv"
  cp "$SLICE_CHAINS" "$OUT/cdec_slice.scan_chains.tsv"
  python3 "$ROOT/scripts/chain_description.py" --netlist "$SLICE_NETLIST" --netlist "$TOP_NETLIST" \
    $(for model in "$CELLS"/asap7sc7p5t_*.v "$ROOT"/models/fakeram7_64x256.sv "$ROOT"/models/fakeregfile_128x64.sv; do
        echo --cells $model; done) \
    --top cdec_top --report "$OUT/cdec_top.scan_chains.tsv" --partition cdec_slice="$OUT/cdec_slice.scan_chains.tsv" \
    --chains 16 --out "$OUT" > "$OUT/chains.log" 2>&1 \
    || { tail -20 "$OUT/chains.log"; fail "the chains of the final netlists differ from the chain reports"; }
  test -s "$OUT/expected.mem" || fail "no chain description"
  define=-DSCAN_SHIFT_TOP
  plusargs="+chains=$OUT/expected.mem"
else
  # The core clock is held low for the first 10 ns, as a tester applies
  # reset and static inputs first, so the netlist settles from unknown.
  plusargs="$plusargs +clk_start_ps=10000"
fi
test -z "$CASE" || plusargs="$plusargs $case_plusargs"

# Every flop and latch starts unknown. The checks' notifiers make a flop
# unknown on a violation, and negative limits act through delayed inputs.
echo "$plusargs" > "$OUT/plusargs"
echo "sdf_sim $LABEL $NAME: $bench $plusargs, SDF $pick values of $sdf"
sim_start=$(seconds)
set +e
(cd "$ROOT" && timeout -k 10 "$SIM_TIMEOUT" "$SIM_EXE" sim -f "$OUT/files.f" $define --top $bench \
  --timescale 1ns/1ps --threads "$THREADS" --build-threads "$THREADS" --seed 1 \
  -sdf "$pick:$bench.dut=$sdf" -sdf_macro "$MACROS" -sdf_port_wires +neg_tchk -tchk_xgen \
  -tchk_report "$OUT/violations.tsv" $plusargs) > "$OUT/sim.log" 2>&1
status=$?
set -e
sim_time=$(since "$sim_start")
echo "wall time of the simulation: $sim_time s, exit $status" >> "$OUT/sim.log"
echo "sdf_sim $LABEL $NAME: simulation $sim_time s, exit $status, whole run $(since "$start") s"
test $status -ne 124 && test $status -ne 137 || fail "the simulation was stopped after $SIM_TIMEOUT s"

# Annotation: every cell, path, wire and check of the SDF must have found its place.
summary=$(grep '^\[sdf\] ' "$OUT/sim.log" || true)
test "$(echo "$summary" | grep -c .)" -eq 1 || fail "no annotation summary in $OUT/sim.log"
echo "$summary" | sed 's/; /\n  /g; s/^\[sdf\] /  /'
number() { echo "$summary" | sed -n "s|.*$1.*|\1|p"; }
cells=$(number 'cells \([0-9]*\)/[0-9]* matched')
cells_all=$(number 'cells [0-9]*/\([0-9]*\) matched')
paths=$(number 'IOPATH \([0-9]*\) (')
paths_applied=$(number 'IOPATH [0-9]* (\([0-9]*\) applied)')
wires=$(number 'INTERCONNECT/PORT \([0-9]*\) (')
wires_applied=$(number 'INTERCONNECT/PORT [0-9]* (\([0-9]*\) applied')
checks=$(number 'TIMINGCHECK \([0-9]*\) (')
checks_applied=$(number 'TIMINGCHECK [0-9]* (\([0-9]*\) applied)')
macros=$(number 'macro shells: \([0-9]*/[0-9]*\) matched')
for value in "$cells" "$cells_all" "$paths" "$paths_applied" "$wires" "$wires_applied" "$checks" "$checks_applied" "$macros"; do
  test -n "$value" || fail "annotation summary not understood"
done
test "$cells" -eq "$cells_all" && test "$cells" -gt 100000 || fail "$cells of $cells_all cells annotated"
echo "$summary" | grep -q '(0 not found, 0 CELLTYPE mismatch)' || fail "SDF cells not found or of another type"
test "$paths" -eq "$paths_applied" || fail "$paths_applied of $paths cell delays annotated"
test "$wires" -eq "$wires_applied" || fail "$wires_applied of $wires wire delays annotated"
echo "$summary" | grep -q ' 0 unresolved)' || fail "wire delays left unresolved"
test "$checks" -eq "$checks_applied" || fail "$checks_applied of $checks timing checks annotated"
test "$macros" = 12/12 || fail "$macros SRAMs annotated at their pins"
echo "$summary" | grep -q 'skipped constructs 0; parse errors 0' || fail "SDF constructs skipped or not read"

# Timing checks: the report's rows must agree with the simulator's count.
tally=$(grep '^\[tchk\] ' "$OUT/sim.log" | sed -n 's/.*: \([0-9]*\) violation(s) on .*/\1/p')
test -n "$tally" || fail "no timing check summary in $OUT/sim.log"
grep -q 'notifier x-injection ON' "$OUT/sim.log" || fail "the timing checks' notifiers were not active"
test -f "$OUT/violations.tsv" || fail "no timing check report"
test "$(head -1 "$OUT/violations.tsv")" = "$(printf 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by')" \
  || fail "timing check report not understood"
rows=$(($(wc -l < "$OUT/violations.tsv") - 1))
test "$rows" -eq "$tally" || fail "the timing check report has $rows rows, the simulator counted $tally"
echo "sdf_sim $LABEL $NAME: $rows timing check violations"
if [ "$rows" -gt 0 ]; then
  awk -F'\t' 'NR > 1 { print $4, $3 }' "$OUT/violations.tsv" | sort | uniq -c | sort -rn | head -5 | sed 's/^/  /'
  sed -n '2,6p' "$OUT/violations.tsv" | sed 's/^/  /'
fi
grep -e '^mbist_netlist: ' -e '^scan_shift: ' "$OUT/sim.log" | grep -v -e ': chain [0-9]*: ' \
  | head -30 | sed 's/^/  /' || true

bench_passed=0
if [ $status -eq 0 ] && grep -q "$passed" "$OUT/sim.log" && ! grep -q -e ': ERROR ' "$OUT/sim.log"; then
  bench_passed=1
fi

if [ -z "$CASE" ]; then
  test $bench_passed -eq 1 || { tail -20 "$OUT/sim.log"; fail "the bench failed"; }
  test "$rows" -eq 0 || fail "$rows timing check violations"
  echo "sdf_sim $LABEL $NAME: PASS"
  exit 0
fi

# The case must fail the bench and give violations of its kind where it says.
found=$(awk -F'\t' -v check="$case_check" -v instances="$case_instances" \
  'NR > 1 && $4 == check && $2 ~ instances' "$OUT/violations.tsv" | wc -l)
echo "sdf_sim $LABEL $NAME: $found $case_check violations at instances matching '$case_instances'"
test $bench_passed -eq 0 || fail "the bench passed with $CASE"
test "$found" -gt 0 || fail "$CASE gave no $case_check violation at '$case_instances'"
echo "sdf_sim $LABEL $NAME: $CASE fails the bench with $case_check violations, as expected"
