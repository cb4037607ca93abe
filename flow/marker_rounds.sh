#!/usr/bin/env bash
# usage: flow/marker_rounds.sh STAGE
# Corner-spacing markers around the nets that STAGE routed among held wires,
# and the nets of each marker routed again, four rounds at most; markers
# after the fourth fail. OPENROAD and OPENROAD_ECO name the commands, and
# BUILD_DIR the build folder.
set -u -o pipefail
stage=$1
logs=$BUILD_DIR/logs
reports=$BUILD_DIR/reports

for round in 1 2 3 4 5; do
  MARKER_STAGE=$stage $OPENROAD flow/marker_check.tcl > "$logs/${stage}_markers_$round.log" 2>&1 && exit 0
  grep -q FLW-0217 "$logs/${stage}_markers_$round.log" || { tail -5 "$logs/${stage}_markers_$round.log"; exit 1; }
  head -1 "$reports/${stage}_markers.txt"
  [ "$round" -lt 5 ] || { echo "$stage: markers left after four reroute rounds"; exit 1; }
  cp "$reports/${stage}_markers.txt" "$reports/${stage}_markers_$round.txt"
  # A reroute that leaves violations against a held net (FLW-0175) runs
  # once more with that net routed too: on build m5 the third round left four
  # against u_warp/u_fill_in/_1005_.
  for attempt in 1 2; do
    log=$logs/${stage}_reroute_$round.log
    [ "$attempt" -eq 1 ] || log=$logs/${stage}_reroute_${round}_held.log
    ECO_FROM=$stage ECO_STAGE=$stage ECO_MARKERS=$reports/${stage}_markers_$round.txt \
      $OPENROAD_ECO flow/eco_reroute.tcl > "$log" 2>&1 && break
    held=$(grep -m 1 -o 'FLW-0175\].*held nets in them: .*' "$log" | sed 's/.*held nets in them: //')
    if [ "$attempt" -eq 2 ] || [ -z "$held" ]; then
      tail -5 "$log"
      exit 1
    fi
    for net in $held; do
      echo "held net in a routing violation: $net" >> "$reports/${stage}_markers_$round.txt"
    done
    echo "$stage: reroute round $round left violations against $held, which are routed too"
  done
done
