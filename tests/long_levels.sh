#!/usr/bin/env bash
# usage: tests/long_levels.sh [WORK_DIR [RTL_DIR]]
# Levels at the edges of the frame sizes that the interface allows (8 to
# 2048): heights 2045 to 2048 at width 8, and width 2048 at height 8. The
# main bench's long level forms its streams from the size alone and checks
# every cost beat against its closed form. Each level must end in BENCH PASS;
# any other end, a missing tool or a failed build fails the script.
# RTL_DIR (default rtl/) lets the script be run on other RTL, such as an older
# commit's, where heights 2046 to 2048 fail.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$(mktemp -d)}
rtl=$(cd "${2:-$root/rtl}" && pwd)
mkdir -p "$work"

for tool in verilator make timeout; do
  command -v "$tool" >/dev/null || { echo "long_levels: FAIL, $tool is not installed"; exit 1; }
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --cc --main --exe --prefix Vbench --top-module kafue_corr_tb -o bench --Mdir "$work/obj" \
  "$root"/tb/models/*.v "$rtl"/*.sv "$root/tb/kafue_corr_tb.sv" > "$work/build.log" 2>&1 &&
  make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 ||
  { tail -20 "$work/build.log"; echo "long_levels: FAIL, the bench did not build"; exit 1; }

failed=0
for size in 8x2045 8x2046 8x2047 8x2048 2048x8; do
  width=${size%x*}
  height=${size#*x}
  log=$work/long_$size.log
  (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 +test=long \
    +long_width="$width" +long_height="$height") > "$log" 2>&1
  status=$?
  if grep -q '^BENCH PASS' "$log" && [ "$status" -eq 0 ]; then
    verdict=pass
  else
    verdict="FAIL (status $status) $(grep -m1 -E '^BENCH FAIL|watchdog' "$log" | cut -c1-120)"
    failed=$((failed + 1))
  fi
  printf 'long level %-7s %s\n' "$size" "$verdict"
done
if [ "$failed" -gt 0 ]; then
  echo "long_levels: FAIL, $failed of 5 levels"
  exit 1
fi
echo "long_levels: PASS, 5 of 5 levels"
