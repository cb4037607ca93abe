#!/usr/bin/env bash
# usage: flow/marker_rounds.sh STAGE ROUNDS LEFT
# Marker rounds of a stage that routes nets among held wires, the last fixes
# (5_eco3) and the respin (5_respin). The router does not see the corners of
# held wires, so new routes can end at corner spacing from them. Each round
# finds the corner-spacing markers around the routed nets
# (flow/marker_check.tcl) and routes the nets that
# flow/marker_reroute_list.py names again (flow/eco_reroute.tcl), with a
# routing blockage over every marker on M3 and above found so far
# (flow/marker_blockages.tcl), and on M3 over an M2 marker found in two
# rounds running, so that the new route goes elsewhere. Where
# that route stops on a violation against a blockage, the round routes the
# same nets without blockages, and where that leaves violations against a
# held net (FLW-0175), once more with that net too. Markers left after the
# last round fail with LEFT=fail; with LEFT=report they are reported, and the
# stage's own checks and sign-off count them. OPENROAD and OPENROAD_ECO name
# the commands, and BUILD_DIR the build folder.
set -u -o pipefail
stage=$1
rounds=$2
left=$3
logs=$BUILD_DIR/logs
reports=$BUILD_DIR/reports
blockages=$reports/${stage}_blockages.txt
case "$left" in
  fail|report) ;;
  *) echo "marker_rounds.sh: LEFT is fail or report, not $left"; exit 1 ;;
esac
echo "blockages over the markers of earlier rounds" > "$blockages"

check() {
  MARKER_STAGE=$stage $OPENROAD flow/marker_check.tcl > "$1" 2>&1 && return 0
  grep -q FLW-0217 "$1" || { tail -5 "$1"; exit 1; }
  return 1
}

reroute() {
  local from=$1 list=$2 log=$3 held
  ECO_FROM=$from ECO_STAGE=$from ECO_MARKERS=$list $OPENROAD_ECO flow/eco_reroute.tcl > "$log" 2>&1 && return 0
  held=$(grep -m 1 -o 'FLW-0175\].*held nets in them: .*' "$log" | sed 's/.*held nets in them: //')
  [ -n "$held" ] && [ "$from" = "$stage" ] || return 1
  for net in $held; do
    echo "held net in a routing violation: $net" >> "$list"
  done
  echo "round $round: violations against $held, which are routed too"
  ECO_FROM=$from ECO_STAGE=$from ECO_MARKERS=$list $OPENROAD_ECO flow/eco_reroute.tcl > "${log%.log}_held.log" 2>&1 \
    || { tail -5 "${log%.log}_held.log"; exit 1; }
}

for round in $(seq 1 "$rounds"); do
  check "$logs/${stage}_markers_$round.log" && { echo "round $round: no markers"; exit 0; }
  echo "round $round: $(head -1 "$reports/${stage}_markers.txt")"
  cp "$reports/${stage}_markers.txt" "$reports/${stage}_markers_$round.txt"
  flow/marker_reroute_list.py "$reports/${stage}_markers_$round.txt" "$reports/${stage}_nets.txt" \
    "$reports/${stage}_reroute_$round.txt" || exit 1
  tail -n +2 "$reports/${stage}_markers_$round.txt" | grep -v ' on M[12] at ' >> "$blockages"
  # an M2 marker that the last round left too gets a blockage on M3 over it,
  # since routing both nets again among the same wires draws it again
  if [ "$round" -gt 1 ]; then
    tail -n +2 "$reports/${stage}_markers_$round.txt" | grep ' on M2 at ' | cut -d: -f1 | while read -r spot; do
      if grep -qF "$spot:" "$reports/${stage}_markers_$((round - 1)).txt"; then
        echo "${spot/ on M2 at / on M3 at }: M3 over a repeated M2 marker"
      fi
    done >> "$blockages"
  fi
  BLOCKAGE_MODE=add BLOCKAGE_FROM=$stage BLOCKAGE_TO=${stage}_blocked BLOCKAGE_BLOAT=0.01 \
    BLOCKAGE_MARKERS=$blockages $OPENROAD flow/marker_blockages.tcl > "$logs/${stage}_block_$round.log" 2>&1 \
    || { tail -5 "$logs/${stage}_block_$round.log"; exit 1; }
  cp "$reports/${stage}_nets.txt" "$reports/${stage}_blocked_nets.txt"
  if reroute "${stage}_blocked" "$reports/${stage}_reroute_$round.txt" "$logs/${stage}_reroute_$round.log"; then
    BLOCKAGE_MODE=remove BLOCKAGE_FROM=${stage}_blocked BLOCKAGE_TO=$stage \
      $OPENROAD flow/marker_blockages.tcl > "$logs/${stage}_unblock_$round.log" 2>&1 \
      || { tail -5 "$logs/${stage}_unblock_$round.log"; exit 1; }
    cp "$reports/${stage}_blocked_nets.txt" "$reports/${stage}_nets.txt"
  else
    echo "round $round: $(grep -m1 ERROR "$logs/${stage}_reroute_$round.log" | cut -c1-160); routed again without blockages"
    reroute "$stage" "$reports/${stage}_reroute_$round.txt" "$logs/${stage}_reroute_${round}_plain.log" \
      || { tail -5 "$logs/${stage}_reroute_${round}_plain.log"; exit 1; }
  fi
  rm -f "$BUILD_DIR/${stage}_blocked.odb"
done
check "$logs/${stage}_markers_end.log" && { echo "no markers after round $rounds"; exit 0; }
echo "after round $rounds: $(head -1 "$reports/${stage}_markers.txt")"
[ "$left" = report ] || { echo "$stage: markers left after $rounds rounds"; exit 1; }
