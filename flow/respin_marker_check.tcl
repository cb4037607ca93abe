# Corner-spacing markers around the respin's routed nets, as in
# flow/respin_markers.tcl, with one difference: a net that a marker names
# must be found. The router's report escapes the slashes of a top-level net
# whose name holds them (clknet_2_0__leaf_u_warp\/u_addr\/clamp_clk), and
# reading its sources as a list drops the backslashes; flow/respin_lib.tcl's
# find_net then finds nothing, and the marker, left with one net, was not
# counted. On the B stepping built on the base signed off at 5f2f946, that
# hid the marker between that leaf and u_warp/u_addr/_0325_, which sign-off
# found. Here such a name is also looked up with its slashes escaped, and a
# name still not found stops the check. MARKER_STAGE names the stage.
set corners slow
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] respin_lib.tcl]

proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} [string map {\\ {}} $name]] \
      [string map {/ \\/} [string map {\\ {}} $name]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 218 "marker net $name is not in the database"
}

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
