#!/usr/bin/env bash
# Runs scripts/check_flow.tcl and fails on any of its FAIL lines, on any tool
# warning while the constraints are read and checked, and on a run that stops
# before its summary.
set -uo pipefail
cd "$(dirname "$0")/.."
export BUILD_DIR="${BUILD_DIR:-$PWD/build/kafue_corr}"
log="$BUILD_DIR/reports/check_flow.log"
mkdir -p "$BUILD_DIR/reports"

timeout 1800 openroad -no_init -no_splash -exit scripts/check_flow.tcl > "$log" 2>&1
status=$?

warnings=$(awk '/^CONSTRAINTS /{inside=1} /^END CONSTRAINTS /{inside=0} inside && /WARNING|Warning|ERROR|Error/' "$log")
grep -E '^(PASS|FAIL) ' "$log"
failed=0
if [ -n "$warnings" ]; then
  echo "FAIL  constraints              warnings while reading or checking the constraints:"
  echo "$warnings" | head -20
  failed=1
else
  echo "PASS  constraints              the functional mode read and checked without a warning"
fi
if ! grep -q '^FLOW CHECK FAILURES ' "$log"; then
  echo "FAIL  run                      the check stopped early (status $status), see $log"
  tail -5 "$log"
  failed=1
elif [ "$status" -ne 0 ]; then
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "flow check: FAIL"
  exit 1
fi
echo "flow check: PASS"
