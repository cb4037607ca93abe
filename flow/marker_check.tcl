# Corner-spacing markers around the nets that a stage routed among held
# wires. The router does not see corner spacing to the held wires (sign-off
# found 11 such markers after the respin's dry run, where the router had
# reported none), and a check in the routing session reads the held wires as
# the router did, so the check runs in a session of its own.
set corners slow
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] respin_lib.tcl]

# The router's report escapes the slashes of a top-level net whose name holds
# them (clknet_2_0__leaf_u_warp\/u_addr\/clamp_clk), and reading its sources
# as a list drops the backslashes. The plain lookup of flow/respin_lib.tcl
# found nothing for such a name, and the marker, left with one net, was not
# counted: on the B stepping built on the base signed off at 5f2f946 that hid
# the marker between that leaf and u_warp/u_addr/_0325_, which sign-off
# found. Such a name is also looked up with its slashes escaped, and with
# its slashes and brackets escaped (clknet_1_1__leaf_g_lane[5].u_lane/sum_clk
# on r12's last fixes), and a name
# still not found, in the report or in the list of routed nets, stops the
# check.
proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} [string map {\\ {}} $name]] \
      [string map {/ \\/} [string map {\\ {}} $name]] \
      [string map {/ \\/ [ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 218 "net $name is not in the database"
}

set stage 5_respin
if {[info exists ::env(MARKER_STAGE)]} {
  set stage $::env(MARKER_STAGE)
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed nets and the markers around them
set stream [open $build_dir/reports/${stage}_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set names [lmap name $names {[find_net $name] getName}]
set markers [routed_markers $names $build_dir/reports/${stage}_markers.txt]
if {[llength $markers] > 0} {
  utl::error FLW 217 "[llength $markers] markers around the routed nets, see reports/${stage}_markers.txt"
}
