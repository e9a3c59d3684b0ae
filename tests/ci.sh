#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
# The deep-buffer derivative's 150 MHz configuration first: mutants and
# coverage are judged on its bench. All four share the RTL, and the flow
# through placement runs on the derivative's layout.
GRADES=(caramel_rx_deep_150 caramel_rx_deep caramel_rx_150 caramel_rx)
FLOW_PRODUCT=deep
OUT=build/ci
LOGS=$OUT/logs
START=${CI_START:-$(date +%s)}
DEADLINE=$((START + 170 * 60))     # CI stops a run at 180 minutes
passed=0
failed=0

mkdir -p "$LOGS"

# A sign-off log shows its failed checks, with their first items, and any
# other log its last lines.
failure_lines() {
  local checks
  checks=$(grep -A 2 "^FAIL  " "$1" | grep -E "^FAIL  |^ +fail ")
  if [ -n "$checks" ]; then
    head -n 12 <<< "$checks"
  else
    grep -v -i "warning" "$1" | tail -n 12
  fi
}

# STEP RUNNER
# $1 name, $2 time limit in minutes, then the command or function. Its output
# goes to the step's log. A step never runs past the deadline of the whole
# run, and one that has no time left fails unrun.
step() {
  local name=$1 minutes=$2
  shift 2
  local log=$LOGS/$name.log
  local begin=$SECONDS
  local limit=$((minutes * 60))
  local left=$((DEADLINE - $(date +%s)))
  local status=0

  [ "$left" -lt "$limit" ] && limit=$left
  if [ "$limit" -le 0 ]; then
    echo "not run: the time of the CI run is spent" > "$log"
    status=124
  else
    timeout --kill-after=30 "$limit" bash -c '"$@"' "$name" "$@" > "$log" 2>&1 < /dev/null || status=$?
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      echo "timed out after $limit s" >> "$log"
    fi
  fi

  local took=$((SECONDS - begin))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %-16s %3d:%02d\n' "$name" $((took / 60)) $((took % 60))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-16s %3d:%02d  exit %d, log %s\n' "$name" $((took / 60)) $((took % 60)) "$status" "$log"
    failure_lines "$log" | cut -c1-200 | sed 's/^/        /'
  fi
}

# A sign-off run passes on its exit code and on the verdict in its report.
# $1 configuration, $2 output folder, then the run's options.
signoff_run() {
  local config=$1 out=$2
  shift 2
  command -v signoff > /dev/null || { echo "signoff is not on PATH"; return 127; }
  signoff run "$config" -j 4 --out "$out" "$@" || return
  python3 -c '
import json, sys
verdict = json.load(open(sys.argv[1]))["verdict"]
print("verdict", verdict)
sys.exit(verdict not in ("PASS", "OPEN", "PARTIAL"))
' "$out/report.json"
}

signoff_lock() {
  command -v signoff > /dev/null || { echo "signoff is not on PATH"; return 127; }
  local output status=0
  output=$(signoff lock 2>&1) || status=$?
  echo "$output"
  [ "$status" -eq 0 ] && grep -q "^LOCK PASS$" <<< "$output"
}

export -f signoff_run signoff_lock

# $1 grade
bench_passed() {
  python3 -c '
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
sys.exit(checks.get("bench", {}).get("status") != "pass")
' "$OUT/signoff-bench-$1/report.json" 2> /dev/null
}

# SIGN-OFF
step lock 2 signoff_lock
for grade in "${GRADES[@]}"; do
  step "bench-$grade" 15 signoff_run "signoff/$grade.toml" "$OUT/signoff-bench-$grade" --only lock,design,bench
done

# Mutants and coverage are judged once the bench passes on the RTL, with the
# derivative's 150 MHz bench.
grade=${GRADES[0]}
if bench_passed "$grade"; then
  step mutants 40 signoff_run "signoff/$grade.toml" "$OUT/signoff-mutants" --only mutants
  step coverage 15 signoff_run "signoff/$grade.toml" "$OUT/signoff-coverage" --only coverage
else
  printf 'SKIP  %-16s         the bench has not passed\n' mutants coverage
fi

# PROJECT TESTS
step grade-design 1 "$MAKE" grade-design-check
step model-test 5 "$MAKE" model-test
step unit-test 10 "$MAKE" -k unit-test
step unit-test-deep 10 "$MAKE" -k unit-test PRODUCT=deep
step latency 5 "$MAKE" latency
step bench-150 10 "$MAKE" bench-150-test
# The base product's bench against the logs of release 3.0's bench, at both
# grades, and a changed log that must fail the comparison.
step bench-base 25 "$MAKE" bench-base-test
step sram-access 10 "$MAKE" sram-access sram-access-bad
step survivors 5 "$MAKE" survivors
step xcheck 10 "$MAKE" xcheck

# FLOW THROUGH PLACEMENT
# Each target that ci-flow names is a step of its own, so that a slow proof
# cannot hide the other checks.
flow_targets=$("$MAKE" -pq ci-flow PRODUCT=$FLOW_PRODUCT 2> /dev/null | sed -n 's/^ci-flow: *//p')
if [ -z "$flow_targets" ]; then
  step flow 1 bash -c 'echo "ci-flow names no targets"; exit 1'
fi
placed=1
for target in $flow_targets; do
  name=$target-$FLOW_PRODUCT
  if [ "$target" = place ]; then
    failures=$failed
    step "$name" 30 "$MAKE" place PRODUCT=$FLOW_PRODUCT
    [ "$failed" -eq "$failures" ] || placed=0
  elif [ "$target" = xcheck ]; then
    step "$name" 10 "$MAKE" xcheck PRODUCT=$FLOW_PRODUCT
  elif [ "$placed" -eq 0 ]; then
    step "$name" 1 bash -c 'echo "not run: placement failed"; exit 1'
  elif [ "$target" = equiv ]; then
    step "$name" 40 "$MAKE" equiv PRODUCT=$FLOW_PRODUCT
  else
    step "$name" 20 "$MAKE" "$target" PRODUCT=$FLOW_PRODUCT
  fi
done

# SUMMARY
total=$(($(date +%s) - START))
echo "total $((total / 60)) min $((total % 60)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
