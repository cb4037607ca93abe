#!/usr/bin/env bash
# four-state check that the control outputs of kafue_corr are known after reset
# usage: scripts/xcheck.sh [repository root]
set -u -o pipefail

fail() {
  echo "xcheck: FAIL, $1"
  exit 1
}

root=$(cd "${1:-$(dirname "$0")/..}" && pwd) || fail "no directory ${1:-}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# tb/models holds the macro models and the ASAP7 cell models
iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" \
  "$root/tests/xcheck_tb.sv" "$root"/rtl/*.sv "$root"/tb/models/*.v ||
  fail "the harness did not build"

# a zero-delay loop in the design would otherwise hang the run
timeout 600 vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
status=${PIPESTATUS[0]}

grep -q 'xcheck: FAIL' "$work/xcheck.log" && exit 1
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q '^xcheck: PASS' "$work/xcheck.log" || fail "the simulation gave no verdict"
