#!/usr/bin/env bash
# usage: tests/stale_lines.sh [WORK_DIR]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$(mktemp -d)}
mkdir -p "$work"

for tool in verilator make timeout python3; do
  command -v "$tool" >/dev/null || { echo "stale_lines: FAIL, $tool is not installed"; exit 1; }
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --cc --main --exe --prefix Vbench --top-module stale_lines -o bench --Mdir "$work/obj" \
  "$root"/tb/models/*.v "$root"/rtl/*.sv "$root/tb/kafue_corr_tb.sv" "$root/tests/stale_lines.sv" \
  > "$work/build.log" 2>&1 &&
  make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; echo "stale_lines: FAIL, the bench did not build"; exit 1; }

# the listed runs, from design.json
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$root/design.json") || { echo "stale_lines: FAIL, no runs in design.json"; exit 1; }
[ -n "$runs" ] || { echo "stale_lines: FAIL, no runs in design.json"; exit 1; }

run() {
  local name=$1
  shift
  (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 "$@") > "$work/$name.log" 2>&1
  local status=$?
  local levels
  levels=$(sed -n 's/^stale_lines: \([0-9]*\) levels$/\1/p' "$work/$name.log")
  if grep -q '^BENCH PASS' "$work/$name.log" && [ "$status" -eq 0 ] && [ "${levels:-0}" -gt 0 ]; then
    echo pass
  else
    echo "fail (status $status, ${levels:-no} levels) $(grep -m1 -E '^BENCH FAIL' "$work/$name.log" | cut -c1-100)"
  fi
}

failed=0
count=0
while read -r plusargs; do
  count=$((count + 1))
  # shellcheck disable=SC2086
  verdict=$(run "run$count" $plusargs)
  printf '%-22s %s\n' "$plusargs" "$verdict"
  [ "$verdict" = pass ] || failed=$((failed + 1))
done <<< "$runs"

# control: the same overwrite in the middle of the workload level must change a cost
verdict=$(run control +test=workload +stale_after=2000)
printf '%-22s %s\n' "control" "$verdict"
if [ "$verdict" = pass ] || ! grep -q '^BENCH FAIL cost beat' "$work/control.log"; then
  echo "stale_lines: FAIL, the control passed"
  exit 1
fi

if [ "$failed" -gt 0 ]; then
  echo "stale_lines: FAIL, $failed of $count runs"
  exit 1
fi
echo "stale_lines: PASS, $count of $count runs, and the control fails"
