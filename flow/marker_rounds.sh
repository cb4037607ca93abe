#!/usr/bin/env bash
# usage: flow/respin_rounds.sh ROUNDS
# Marker rounds of the respin (flow/respin.mk). The router does not see the
# corners of held wires, so the respin's new routes can end at corner
# spacing from them. Each round finds the corner-spacing markers around the
# routed nets (flow/marker_check.tcl) and routes the nets that
# flow/respin_reroute_list.py names again (flow/eco_reroute.tcl), with a
# routing blockage over every marker on M3 and above found so far
# (flow/respin_blockages.tcl), so that the new route goes elsewhere. Where
# that route stops on a violation against a blockage, the round routes the
# same nets without blockages. Markers left after the last round are
# reported and not a failure here: the respin's own checks and sign-off
# count them. OPENROAD and OPENROAD_ECO name the commands, and BUILD_DIR the
# build folder.
set -u -o pipefail
rounds=$1
logs=$BUILD_DIR/logs
reports=$BUILD_DIR/reports
blockages=$reports/5_respin_blockages.txt
echo "blockages over the markers of earlier rounds" > "$blockages"

for round in $(seq 1 "$rounds"); do
  $OPENROAD flow/marker_check.tcl > "$logs/5_respin_markers_$round.log" 2>&1 \
    && { echo "round $round: no markers"; exit 0; }
  grep -q FLW-0217 "$logs/5_respin_markers_$round.log" || { tail -5 "$logs/5_respin_markers_$round.log"; exit 1; }
  echo "round $round: $(head -1 "$reports/5_respin_markers.txt")"
  cp "$reports/5_respin_markers.txt" "$reports/5_respin_markers_$round.txt"
  flow/respin_reroute_list.py "$reports/5_respin_markers_$round.txt" "$reports/5_respin_nets.txt" \
    "$reports/5_respin_reroute_$round.txt" || exit 1
  tail -n +2 "$reports/5_respin_markers_$round.txt" | grep -v ' on M[12] at ' >> "$blockages"
  BLOCKAGE_MODE=add BLOCKAGE_FROM=5_respin BLOCKAGE_TO=5_respin_blocked BLOCKAGE_BLOAT=0.01 \
    BLOCKAGE_MARKERS=$blockages $OPENROAD flow/respin_blockages.tcl > "$logs/5_respin_block_$round.log" 2>&1 \
    || { tail -5 "$logs/5_respin_block_$round.log"; exit 1; }
  cp "$reports/5_respin_nets.txt" "$reports/5_respin_blocked_nets.txt"
  if ECO_FROM=5_respin_blocked ECO_STAGE=5_respin_blocked ECO_MARKERS=$reports/5_respin_reroute_$round.txt \
      $OPENROAD_ECO flow/eco_reroute.tcl > "$logs/5_respin_reroute_$round.log" 2>&1; then
    BLOCKAGE_MODE=remove BLOCKAGE_FROM=5_respin_blocked BLOCKAGE_TO=5_respin \
      $OPENROAD flow/respin_blockages.tcl > "$logs/5_respin_unblock_$round.log" 2>&1 \
      || { tail -5 "$logs/5_respin_unblock_$round.log"; exit 1; }
    cp "$reports/5_respin_blocked_nets.txt" "$reports/5_respin_nets.txt"
  else
    echo "round $round: $(grep -m1 ERROR "$logs/5_respin_reroute_$round.log" | cut -c1-160); routed again without blockages"
    ECO_FROM=5_respin ECO_STAGE=5_respin ECO_MARKERS=$reports/5_respin_reroute_$round.txt \
      $OPENROAD_ECO flow/eco_reroute.tcl > "$logs/5_respin_reroute_${round}_plain.log" 2>&1 \
      || { tail -5 "$logs/5_respin_reroute_${round}_plain.log"; exit 1; }
  fi
  rm -f "$BUILD_DIR/5_respin_blocked.odb"
done
$OPENROAD flow/marker_check.tcl > "$logs/5_respin_markers_end.log" 2>&1 && { echo "no markers after round $rounds"; exit 0; }
grep -q FLW-0217 "$logs/5_respin_markers_end.log" || { tail -5 "$logs/5_respin_markers_end.log"; exit 1; }
echo "after round $rounds: $(head -1 "$reports/5_respin_markers.txt")"
