#!/bin/bash
# usage: scripts/own_checks.sh [DATABASE] [power options, e.g. --estimate or --spef FILE]
set -u
cd "$(dirname "$0")/.."

odb=${1:-build/release2/final.odb}
root=${CHECKS_ROOT:-.}
netlist=${odb%.odb}.v
shift $(( $# > 0 ? 1 : 0 ))
logs=build/checks/logs
mkdir -p "$logs"
status=0
passed=0
failed=0

run_check() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS
  timeout --kill-after=30 "$limit" "$@" > "$logs/$name.log" 2>&1
  local code=$?
  if grep -E "^(PASS|FAIL) " "$logs/$name.log"; then
    passed=$(( passed + $(grep -c "^PASS " "$logs/$name.log") ))
    failed=$(( failed + $(grep -c "^FAIL " "$logs/$name.log") ))
  else
    echo "FAIL $name: cannot run, no result (exit code $code), see $logs/$name.log"
    failed=$(( failed + 1 ))
  fi
  if [ $code -ne 0 ]; then
    status=1
  fi
  echo "$name took $(( SECONDS - start )) s" >> "$logs/times.txt"
}

: > "$logs/times.txt"
run_check scan_shift 1800 python3 -B scripts/scan_shift.py "$odb"
run_check scan_capture 900 python3 -B scripts/scan_capture.py "$netlist" "$odb"
run_check memory_bist 900 python3 -B scripts/memory_bist.py "$netlist"
run_check reset 600 python3 -B scripts/reset_check.py --root "$root"
run_check power 3600 python3 -B scripts/power_ratios.py "$odb" "$@"
run_check gating 600 openroad -python -exit scripts/gated_flops.py "$odb"

echo "own checks: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  status=1
fi
exit $status
