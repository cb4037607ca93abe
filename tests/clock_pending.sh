#!/usr/bin/env bash
# the clock report's pending rows: one passing list and six bad inputs
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/clock_pending
check=$root/scripts/clock_pending.py
status=0

expect() {
  local want=$1 report=$2 pending=$3
  "$check" "$cases/$report" "$cases/$pending" > /dev/null
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -eq 1 ]; }; then
    echo "clock pending test: $report with $pending, $want as expected"
  else
    echo "clock pending test: FAIL, $report with $pending gave status $got, expected to $want"
    status=1
  fi
}

expect pass report.txt pending_listed
expect fail report.txt pending_short
expect fail report.txt pending_met
expect fail report_no_summary pending_listed
expect fail report_unparsed pending_listed
expect fail report.txt pending_colon
expect fail report.txt missing_pending
exit $status
