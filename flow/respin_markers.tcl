# The router does not see corner spacing to the held wires: sign-off found 11
# such markers after the dry run (run record, B-stepping respin, dry run),
# where the router had reported none. The routed nets' surroundings are
# therefore checked in a session of their own, since a check in the routing
# session reads the held wires as the router did and finds nothing. The
# report's first line gives the count.
set corners slow
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] respin_lib.tcl]

set stage 5_respin
if {[info exists ::env(MARKER_STAGE)]} {
  set stage $::env(MARKER_STAGE)
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $build_dir/reports/${stage}_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set markers [routed_markers $names $build_dir/reports/${stage}_markers.txt]
if {[llength $markers] > 0} {
  utl::error FLW 217 "[llength $markers] markers around the routed nets, see reports/${stage}_markers.txt"
}
