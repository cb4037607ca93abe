# The router does not see corner spacing to the held wires: sign-off found 11
# such markers after the dry run (run record, B-stepping respin, dry run),
# where the router had reported none. The routed nets' surroundings are
# therefore checked in a session of their own, since a check in the routing
# session reads the held wires as the router did and finds nothing. The
# report's first line gives the count.
set corners slow
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] respin_lib.tcl]

read_db $build_dir/5_respin.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $build_dir/reports/5_respin_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set markers [routed_markers $names $build_dir/reports/5_respin_markers.txt]
if {[llength $markers] > 0} {
  utl::error FLW 217 "[llength $markers] markers around the routed nets, see reports/5_respin_markers.txt"
}
