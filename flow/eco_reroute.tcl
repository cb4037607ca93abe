# The router does not keep corner spacing against held wires, so the nets
# of each marker that flow/respin_markers.tcl found are routed once more,
# this time with the other net of the pair as a held neighbour it can see.
# Clock nets stay as routed unless a marker names nothing else.
set corners slow
source [file join [file dirname [info script]] setup.tcl]

set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
read_db $build_dir/$eco_from.odb
set block [ord::get_db_block]

set stream [open $::env(ECO_MARKERS)]
set lines [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
set names {}
foreach line $lines {
  if {![regexp {: (.*)$} $line -> pair]} {
    utl::error FLW 180 "unparsed marker line: $line"
  }
  set signal {}
  foreach name $pair {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 181 "marker net $name is not in the database"
    }
    if {[$net getSigType] ne "CLOCK"} {
      lappend signal $name
    }
  }
  if {[llength $signal] == 0} {
    set signal $pair
  }
  foreach name $signal {
    dict set names $name 1
  }
}
if {[dict size $names] == 0} {
  utl::error FLW 182 "no marker nets in $::env(ECO_MARKERS)"
}

# ECO_RADIUS (um): the signal nets of every cell within that distance of a
# marker are routed again too, so that the router sees the marker's
# surroundings as nets of its own, with every rule checked among them. With
# only the marker's own nets, the respin of the third pass went from 13
# markers to 6 and then stayed at 6.
proc drives_clock_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(ECO_RADIUS)] && $::env(ECO_RADIUS) > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($::env(ECO_RADIUS) * $dbu)}]
  set boxes {}
  foreach line $lines {
    if {![regexp { at ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+):} $line -> x0 y0 x1 y1]} {
      utl::error FLW 265 "marker line without a box: $line"
    }
    lappend boxes [list [expr {round($x0 * $dbu) - $radius}] [expr {round($y0 * $dbu) - $radius}] \
      [expr {round($x1 * $dbu) + $radius}] [expr {round($y1 * $dbu) + $radius}]]
  }
  set before [dict size $names]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" &&
              ![regexp {^(clk|axil_clk)$|^(clock_|clkbuf|clknet)} [$net getName]] &&
              ![drives_clock_pin $net]} {
            dict set names [$net getName] 1
          }
        }
        break
      }
    }
  }
  utl::info FLW 266 "[expr {[dict size $names] - $before}] more nets of the cells within $::env(ECO_RADIUS) um of the markers"
}
utl::info FLW 183 "[dict size $names] nets of [llength $lines] markers to route again: [dict keys $names]"

foreach name [dict keys $names] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set eco_nets [dict keys $names]
set eco_cells {}
source [file join [file dirname [info script]] eco_route.tcl]
write_db $build_dir/$eco_stage.odb

# the stage's list of routed nets grows by these
set list $build_dir/reports/${eco_stage}_nets.txt
if {[file exists $list]} {
  set stream [open $list]
  foreach name [split [string trim [read $stream]] \n] {
    dict set routed $name 1
  }
  close $stream
}
set stream [open $list w]
puts $stream [join [lsort [dict keys $routed]] \n]
close $stream
