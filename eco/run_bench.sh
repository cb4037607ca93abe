#!/usr/bin/env bash
# usage: eco/run_bench.sh [--bad] [WORK_DIR]
# Runs the B-stepping benches on the patched RTL: the port-level bench that sign-off runs, the
# white-box bench and two tests of the main bench. With --bad, each check runs on an input that must
# make it fail. Any run that ends otherwise fails the script.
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
  [a]="none"
  [flag_only]="b_clamp_flag"
  [no_stretch]="b_rounding b_clamp_flag no_stretch"
  [flag_outside]="b_rounding b_clamp_flag flag_outside"
  [clear_wins]="b_rounding b_clamp_flag clear_wins"
  [core_reset_clears]="b_rounding b_clamp_flag core_reset_clears"
  [no_axil_reset]="b_rounding b_clamp_flag no_axil_reset"
  [irq_unmasked]="b_rounding b_clamp_flag irq_unmasked"
  [start_clears]="b_rounding b_clamp_flag start_clears"
  [slow_lanes]="b_rounding b_clamp_flag slow_lanes"
  [early_pace]="b_rounding b_clamp_flag early_pace"
  [lane_mults_8]="b_rounding b_clamp_flag lane_mults_8"
)

# bench name, then its top module in tb/
declare -A benches=(
  [port]=kafue_corr_b_port_tb
  [white]=kafue_corr_b_tb
  [main]=kafue_corr_tb
)

build() {
  local variant=$1 bench=$2
  local dir=$work/$variant
  local top=${benches[$bench]}
  local obj=$dir/$bench
  [ -x "$obj/bench" ] && return 0
  if [ ! -f "$dir/applied" ]; then
    # shellcheck disable=SC2086
    "$root/eco/apply.sh" "$dir" ${variants[$variant]} > "$dir.apply.log" 2>&1 || { cat "$dir.apply.log"; return 1; }
    touch "$dir/applied"
  fi
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --cc --main --exe --prefix Vbench --top-module "$top" -o bench --Mdir "$obj" \
    "$root"/tb/models/*.v "$dir"/rtl/*.sv "$root/tb/$top.sv" > "$obj.build.log" 2>&1 &&
    make -s -C "$obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$obj.build.log" 2>&1 ||
    { tail -20 "$obj.build.log"; return 1; }
}

# one run; prints its verdict and returns 0 when the verdict is the one wanted
run() {
  local variant=$1 bench=$2 test=$3 want=$4 pattern=${5:-}
  local log=$work/$variant.$bench.$test.log
  local status verdict
  (cd "$root" && timeout 900 "$work/$variant/$bench/bench" +verilator+seed+1 +test="$test") > "$log" 2>&1
  status=$?
  if grep -q '^BENCH PASS' "$log" && [ "$status" -eq 0 ]; then
    verdict=pass
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict=fail
  else
    verdict="no verdict (status $status)"
  fi
  printf '%-18s %-6s %-12s %-6s %s\n' "$variant" "$bench" "$test" "$verdict" "$(grep -m1 '^BENCH FAIL' "$log" | cut -c1-130)"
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

port_tests="workload round no_clamp clamp_count clamp_clear core_reset axil_reset"
white_tests="round no_clamp clamp_phase clamp_clear core_reset axil_reset"

if [ "$mode" = good ]; then
  build b port || exit 1
  for test in $port_tests; do
    count run b port "$test" pass
    grep -E '^(level|CLAMP seen|core reset|register reset|FIGURE)' "$work/b.port.$test.log" | sed 's/^/  /'
  done

  build b white || exit 1
  for test in $white_tests; do
    count run b white "$test" pass
    grep -E '^(level|clamps|clear of|core reset|register reset|[0-9]+ IRQ)' "$work/b.white.$test.log" | sed 's/^/  /'
  done

  # the register test of the main bench, and its level without flow, which rounding leaves alone
  build b main || exit 1
  for test in registers coarsest; do
    count run b main "$test" pass
  done
else
  flag_read='IRQ_STATUS (read|is)'
  checks=()
  for test in $white_tests; do
    checks+=("a white $test $flag_read|cost.beat")
  done
  for test in $port_tests; do
    checks+=("a port $test $flag_read|cost.beat")
  done
  checks+=(
    "flag_only white round cost.beat"
    "flag_outside white no_clamp $flag_read"
    "no_stretch white clamp_phase $flag_read"
    "irq_unmasked white clamp_phase irq.raised"
    "clear_wins white clamp_clear $flag_read"
    "core_reset_clears white core_reset $flag_read"
    "no_axil_reset white axil_reset $flag_read"
    "flag_only port round cost.beat"
    "flag_outside port no_clamp CLAMP.expected.0"
    "no_stretch port clamp_count showed.CLAMP"
    "irq_unmasked port clamp_count irq.raised"
    "core_reset_clears port core_reset around.the.core.reset"
    "no_axil_reset port axil_reset after.the.register.reset"
    "start_clears port clamp_clear not.cleared.since"
    "slow_lanes port workload starts.[0-9]+.cycles.after"
    "early_pace port workload after.its.window.completed"
    "lane_mults_8 port workload after.the.one.before"
  )
  for check in "${checks[@]}"; do
    read -r variant bench test pattern <<< "$check"
    build "$variant" "$bench" || { failed=$((failed + 1)); continue; }
    count run "$variant" "$bench" "$test" fail "$pattern"
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
