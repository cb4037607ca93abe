# Routing blockages over the corner-spacing markers of a stage that routes
# nets among held wires, so that the nets routed again in a marker round
# leave those spots (flow/marker_rounds.sh). The router does not see the
# corners of held wires, and routes a net the same way again in the same
# surroundings; a blockage changes them.
# BLOCKAGE_MODE add reads BLOCKAGE_FROM, puts a blockage on the layer and box
# of each line of BLOCKAGE_MARKERS (a marker report), bloated by BLOCKAGE_BLOAT
# um, and writes BLOCKAGE_TO. remove takes every blockage on a routing layer
# off again: the design has none of its own, which add checks.
set corners slow
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/$::env(BLOCKAGE_FROM).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set routing {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set ours {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $routing} {
    lappend ours $obstruction
  }
}
if {$::env(BLOCKAGE_MODE) eq "add"} {
  if {[llength $ours] > 0} {
    utl::error FLW 230 "[llength $ours] routing blockages before any were added"
  }
  set bloat [expr {round($::env(BLOCKAGE_BLOAT) * $dbu)}]
  set stream [open $::env(BLOCKAGE_MARKERS)]
  set lines [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  foreach line $lines {
    if {![regexp {^.* on (\S+) at ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+): } $line -> name x0 y0 x1 y1]} {
      utl::error FLW 231 "unparsed marker line: $line"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 232 "no layer $name"
    }
    odb::dbObstruction_create $block $layer \
      [expr {round($x0 * $dbu) - $bloat}] [expr {round($y0 * $dbu) - $bloat}] \
      [expr {round($x1 * $dbu) + $bloat}] [expr {round($y1 * $dbu) + $bloat}]
  }
  utl::info FLW 233 "[llength $lines] routing blockages added"
} else {
  foreach obstruction $ours {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 234 "[llength $ours] routing blockages removed"
}
write_db $build_dir/$::env(BLOCKAGE_TO).odb
