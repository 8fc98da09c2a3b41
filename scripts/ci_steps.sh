#!/bin/bash
# Runs each CI step in turn, keeps its log, and ends with the count of passed and failed steps.
# A step passes only on exit status 0; a sign-off run exits 1 on SIGNOFF FAIL and 2 on an unreadable configuration.
set -u
cd "$(dirname "$0")/.."
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s  (log: $LOGS/$name.log)"
    tail -n 20 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

for step_spec in "$@"; do
  case $step_spec in
    model)        step model python3 -m unittest discover -s tests -p 'test_model.py' ;;
    bench-slice)  step bench-slice signoff run signoff/cdec_slice.toml --only "$BENCH_CHECKS" --out "$LOGS/signoff_slice" ;;
    bench-top)    step bench-top signoff run signoff/cdec_top.toml --only "$BENCH_CHECKS" --out "$LOGS/signoff_top" ;;
    *)            step "$step_spec" make --no-print-directory "$step_spec" ;;
  esac
done

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
