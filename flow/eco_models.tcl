# Reduced models of the nets that earlier repair sessions changed, on the
# global routes that those sessions gave them, for the repair session
# ECO_SESSION, which reads the same database at its own corner. That session
# cannot make them itself: reading its SPEF drops every estimate made
# before, and an estimate made before it left the estimator with changes it
# had not seen, so that the hold repair stopped (EST-0104).
set session $::env(ECO_SESSION)
set corners [list [dict get {split slow setup slow hold fast check slow} $session]]
source [file join [file dirname [info script]] setup.tcl]

set eco_stage 5_eco
if {[info exists ::env(ECO_STAGE)]} {
  set eco_stage $::env(ECO_STAGE)
}
set earlier [dict get {split edit setup {edit split} hold {edit split setup} check {edit split setup hold}} $session]
set ::clock_tree_built 1
read_db $build_dir/${eco_stage}_[lindex $earlier end].odb
set block [ord::get_db_block]

# nets that the earlier sessions changed
set names {}
foreach name $earlier {
  set file $build_dir/reports/${eco_stage}_${name}_changes.txt
  if {![file exists $file]} {
    utl::error FLW 184 "no list $file from the $name session"
  }
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    # a session that changed nothing leaves an empty list
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || [lindex $line 0] ni {cell net removed}} {
      utl::error FLW 185 "unparsed line of $file: $line"
    }
    if {[lindex $line 0] eq "net"} {
      dict set names [lindex $line 1] 1
    }
  }
  close $stream
}

# Every net is estimated on its guides. A net without a route lies within
# one cell of the routing grid and is timed without wire, as the resizer
# times it.
setup_optimisation
estimate_parasitics -global_routing
set file $build_dir/reports/${eco_stage}_${session}_models.txt
set stream [open $file.new w]
set modelled 0
foreach name [dict keys $names] {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net isSpecial]} {
    continue
  }
  if {[$db_net getWire] ne "NULL"} {
    utl::error FLW 186 "$name, changed by an earlier session, still has a wire"
  }
  set net [get_nets $name]
  foreach driver [sta::net_driver_pins $net] {
    foreach rf {rise fall} {
      set pi [sta::find_pi_elmore $driver $rf max]
      if {$pi eq {}} {
        continue
      }
      puts $stream [list pi $name [get_full_name $driver] $rf {*}$pi]
      foreach load [sta::net_load_pins $net] {
        puts $stream [list elmore $name [get_full_name $driver] [get_full_name $load] $rf \
          [sta::find_elmore $driver $load $rf max]]
      }
    }
  }
  incr modelled
}
close $stream
file rename -force $file.new $file
utl::info FLW 177 "$modelled nets of earlier sessions modelled for the $session session"
