#!/usr/bin/env bash
# usage: eco/run_bench.sh [--bad] [WORK_DIR]
# Runs tb/kafue_corr_b_tb.sv on the B-stepping RTL, or with --bad each of its checks on an input
# that must make it fail. Any run that ends otherwise fails the script.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=good
if [ "${1:-}" = --bad ]; then
  mode=bad
  shift
fi
work=${1:-$(mktemp -d)}
mkdir -p "$work"
jobs=3

for tool in verilator make patch; do
  command -v "$tool" >/dev/null || { echo "run_bench: FAIL, $tool is not installed"; exit 1; }
done

# variant name, then the patches of eco/ and eco/bad/ that make its RTL
declare -A variants=(
  [b]="b_rounding b_clamp_flag"
  [b_main]="b_rounding b_clamp_flag"
  [a]="none"
  [flag_only]="b_clamp_flag"
  [no_stretch]="b_rounding b_clamp_flag no_stretch"
  [flag_outside]="b_rounding b_clamp_flag flag_outside"
  [clear_wins]="b_rounding b_clamp_flag clear_wins"
  [core_reset_clears]="b_rounding b_clamp_flag core_reset_clears"
  [no_axil_reset]="b_rounding b_clamp_flag no_axil_reset"
  [irq_unmasked]="b_rounding b_clamp_flag irq_unmasked"
)

# the B bench, or the main bench for b_main
build() {
  local variant=$1
  local dir=$work/$variant
  local top=kafue_corr_b_tb
  [ "$variant" != b_main ] || top=kafue_corr_tb
  [ -x "$dir/obj/bench" ] && return 0
  # shellcheck disable=SC2086
  "$root/eco/apply.sh" "$dir" ${variants[$variant]} > "$dir.apply.log" 2>&1 || { cat "$dir.apply.log"; return 1; }
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --cc --main --exe --prefix Vbench --top-module "$top" -o bench --Mdir "$dir/obj" \
    "$root"/tb/models/*.v "$dir"/rtl/*.sv "$root/tb/$top.sv" > "$dir.build.log" 2>&1 &&
    make -s -C "$dir/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$dir.build.log" 2>&1 ||
    { tail -20 "$dir.build.log"; return 1; }
}

# one run; prints its verdict and returns 0 when the verdict is the one wanted
run() {
  local variant=$1 test=$2 want=$3 pattern=${4:-}
  local log=$work/$variant.$test.log
  local status verdict
  (cd "$root" && timeout 900 "$work/$variant/obj/bench" +verilator+seed+1 +test="$test") > "$log" 2>&1
  status=$?
  if grep -q '^BENCH PASS' "$log" && [ "$status" -eq 0 ]; then
    verdict=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict=fail
  else
    verdict="no verdict (status $status)"
  fi
  printf '%-18s %-12s %-6s %s\n' "$variant" "$test" "$verdict" "$(grep -m1 '^BENCH FAIL' "$log" | cut -c1-140)"
  [ "$verdict" = "$want" ] || return 1
  if [ "$want" = fail ] && ! grep -m1 '^BENCH FAIL' "$log" | grep -Eq "$pattern"; then
    echo "  the run failed, but not on the check it is for ($pattern)"
    return 1
  fi
  return 0
}

passed=0
failed=0
count() {
  if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

if [ "$mode" = good ]; then
  build b || exit 1
  for test in round no_clamp clamp_phase clamp_clear core_reset axil_reset; do
    count run b "$test" pass
    grep -E '^(level|clamps|clear of|core reset|register reset|[0-9]+ IRQ)' "$work/b.$test.log" | sed 's/^/  /'
  done

  # the register test of the main bench, and its level without flow, which rounding leaves alone
  build b_main || exit 1
  for test in registers coarsest; do
    count run b_main "$test" pass
  done
else
  flag_read='IRQ_STATUS (read|is)'
  checks=(
    "a round $flag_read|cost.beat"
    "a no_clamp $flag_read|cost.beat"
    "a clamp_phase $flag_read|cost.beat"
    "a clamp_clear $flag_read|cost.beat"
    "a core_reset $flag_read|cost.beat"
    "a axil_reset $flag_read|cost.beat"
    "flag_only round cost.beat"
    "flag_outside no_clamp $flag_read"
    "no_stretch clamp_phase $flag_read"
    "irq_unmasked clamp_phase irq.raised"
    "clear_wins clamp_clear $flag_read"
    "core_reset_clears core_reset $flag_read"
    "no_axil_reset axil_reset $flag_read"
  )
  for check in "${checks[@]}"; do
    read -r variant test pattern <<< "$check"
    build "$variant" || { failed=$((failed + 1)); continue; }
    count run "$variant" "$test" fail "$pattern"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
