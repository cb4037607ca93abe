# Repair on the routed database with extracted parasitics, one corner a
# session (ECO_SESSION). The edit session moves clock sinks and leaves and
# repeats far nets, the split session gives far sinks leaves of their own,
# and the setup session trims the clock and repairs setup. Each times the
# nets that the sessions before it changed on models of their global routes,
# and a step reads no timing on a net that an earlier step of its own
# session changed (flow/eco_steps.tcl), so that no trim or split reads a net
# without a wire. On build r14 the trim of the second round ran in the
# session that had just split 133 sinks of the tile-cache bank gate's branch
# off their leaves: it read the branch at 367.3 ps and padded it for 401.9,
# and the branch came out 63.6 ps after the registers at sign-off. The kit's fast SIMPLE RVT library gives XOR, XNOR
# and half-adder cells non-unate arcs where the slow one has unate pairs
# (STA-1111), and a session with both corners takes the slow library's arcs
# for both.
set session $::env(ECO_SESSION)
set corners [list [dict get {edit slow split slow setup slow hold fast check slow} $session]]
source [file join [file dirname [info script]] setup.tcl]

# ECO_FROM names the database read, ECO_STAGE the one written
set eco_from 5_route
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
set eco_stage 5_eco
if {[info exists ::env(ECO_STAGE)]} {
  set eco_stage $::env(ECO_STAGE)
}
set steps {setup hold}
if {[info exists ::env(ECO_STEPS)]} {
  set steps $::env(ECO_STEPS)
}
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# each session reads the database that the one before wrote
set earlier [dict get {edit {} split edit setup {edit split} hold {edit split setup} check {edit split setup hold}} $session]
set ::clock_tree_built 1
if {$earlier eq {}} {
  read_db $build_dir/$eco_from.odb
} else {
  read_db $build_dir/${eco_stage}_[lindex $earlier end].odb
}
set block [ord::get_db_block]

# cells and nets that the earlier sessions changed
set changes {cell {} net {} removed {}}
set latest {}
set hold_cells {}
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
    dict lappend changes {*}$line
    if {[lindex $line 0] eq "net"} {
      dict set latest [lindex $line 1] $name
    }
    if {$name eq "hold" && [lindex $line 0] eq "cell"} {
      lappend hold_cells [lindex $line 1]
    }
  }
  close $stream
}

# setup slack at the slow corner, for the hold session's guard
if {$session eq "hold"} {
  set slacks_file $build_dir/reports/${eco_stage}_setup_slacks.txt
  if {![file exists $slacks_file]} {
    utl::error FLW 184 "no list $slacks_file from the setup session"
  }
  set slow_slack {}
  set stream [open $slacks_file]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 185 "unparsed line of $slacks_file: $line"
    }
    dict set slow_slack {*}$line
  }
  close $stream
}

# Nets that the earlier sessions changed have no wire and are left out of the
# SPEF. They are timed on the reduced models of their global routes, which
# flow/eco_models.tcl made on this database and corner.
set models {}
set modelled {}
if {$earlier ne {}} {
  set file $build_dir/reports/${eco_stage}_${session}_models.txt
  if {![file exists $file]} {
    utl::error FLW 184 "no models $file for the $session session"
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set pins {}
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line kind net_name
    if {$kind ni {pi elmore} || [llength $line] != [dict get {pi 7 elmore 6} $kind]} {
      utl::error FLW 185 "unparsed line of $file: $line"
    }
    if {![dict exists $pins $net_name]} {
      set net [get_nets $net_name]
      set net_pins {}
      foreach pin [concat [sta::net_driver_pins $net] [sta::net_load_pins $net]] {
        dict set net_pins [get_full_name $pin] $pin
      }
      dict set pins $net_name $net_pins
      dict set modelled $net_name 1
    }
    set net_pins [dict get $pins $net_name]
    foreach pin_name [lrange $line 2 [expr {$kind eq "pi" ? 2 : 3}]] {
      if {![dict exists $net_pins $pin_name]} {
        utl::error FLW 185 "$pin_name in $file is not a pin of $net_name"
      }
    }
    if {$kind eq "pi"} {
      lassign $line kind net_name driver rf c2 rpi c1
      lappend models [list sta::set_pi_model_cmd [dict get $net_pins $driver] $rf all $c2 $rpi $c1]
    } else {
      lassign $line kind net_name driver load rf elmore
      lappend models [list sta::set_elmore_cmd [dict get $net_pins $driver] [dict get $net_pins $load] $rf all $elmore]
    }
  }
}

# Parasitics of the routed wires. With the extraction alone, without reading
# its SPEF, the first repair session read setup +59 ps and hold -143 ps,
# against -29.6 and -65.3 ps at sign-off. Extraction also orders every wire
# in place and drops the router's 125,375 patches, so each wire is copied
# first and put back after.
set saved_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved_wires $net $copy
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_stage}_$session.spef
read_spef $build_dir/${eco_stage}_$session.spef
foreach {net copy} $saved_wires {
  $net destroyParasitics
  $copy attach $net
}

# earlier sessions' nets, before the constraints since clock nets are among
# them
foreach command $models {
  {*}$command
}
set unmodelled {}
foreach net_name [dict keys $latest] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {![dict exists $modelled $net_name]} {
    lappend unmodelled $net_name
  }
}
utl::info FLW 187 "[dict size $modelled] nets of earlier sessions timed on their global routes, [llength $unmodelled] without one: [lrange $unmodelled 0 9]"

# after the parasitics, as in the final report
read_repair_constraints

if {$session eq "hold"} {
  report_worst_slack -min
  report_tns -min
} else {
  report_worst_slack -max
  report_tns
}
if {$session eq "edit"} {
  report_check_types -max_slew -max_capacitance -violators
  set slew_report $build_dir/reports/${eco_stage}_slew_before.rpt
  sta::redirect_file_begin $slew_report
  report_check_types -max_slew -violators
  sta::redirect_file_end
}

# The resizer estimates the nets it changes with the incremental global
# route, and keeps the extracted parasitics of the others.
remove_fillers
global_route -start_incremental
est::set_parasitics_src detailed_routing

# every cell's place and master, and every net's pins, before the repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# A net whose global route reaches only some of its pins stops the
# resizer (RSZ-0074). On the third pass that net (u_fill_in/_0585_) lay on
# the paths of 117 setup misses, from the warp address unit into the fill
# stream, and the repair then ran on placement estimates and saw 25 misses
# instead of 137. The net named in the message is therefore connected
# again, which has the incremental global route make it anew, and the repair
# runs again; placement estimates remain the last resort.
proc eco_repair {args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> name]} {
      break
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::warn FLW 267 "net $name of RSZ-0074 not found"
      break
    }
    set load {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set load $iterm
        break
      }
    }
    if {$load eq {}} {
      break
    }
    $load disconnect
    $load connect $net
    utl::warn FLW 268 "repair_timing $args stopped (RSZ-0074) on $name; its global route is made again"
  }
  utl::warn FLW 165 "repair_timing $args stopped ($message), again with placement estimates"
  est::set_parasitics_src placement
  repair_timing {*}$args
}

# the worst slack of an endpoint over both clocks
proc endpoint_worst_slack {pin min_max} {
  set worst 1e30
  foreach clock_name {clk axil_clk} {
    set slack [sta::endpoint_slack $pin $clock_name $min_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$session eq "edit"} {
  # Tree buffers moved to the middle of their loads' box. The tree builder placed
  # some in the channels between the tile-cache macros, away from loads in the
  # column west of them, and their nets ran twice the span round the macros:
  # the leaves there arrived up to 90 ps after the others (second pass). On
  # that database the router left 18 violations against held wires after 15
  # such moves, so the flow does not ask for this step.
  if {"move" in $steps} {
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] < 2} {
        continue
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
      set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
      # only a buffer well outside its loads' box: one between its loads is a
      # branch point of the tree
      lassign [$inst getLocation] x0 y0
      set outside_x [expr {max(0, [lindex $xs 0] - $x0, $x0 - [lindex $xs end])}]
      set outside_y [expr {max(0, [lindex $ys 0] - $y0, $y0 - [lindex $ys end])}]
      set distance [expr {double($outside_x + $outside_y) / $dbu}]
      if {$distance > 20.0} {
        utl::info FLW 163 [format "%s moved to the middle of its %d loads' box, %.1f um outside it" \
          [$inst getName] [llength $xs] $distance]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
    utl::info FLW 164 "$moved tree buffers moved"
  }

  source $flow_dir/clock_lib.tcl
  source $flow_dir/eco_steps.tcl
  if {"leaves" in $steps} {
    eco_rehome_late_sinks 45 30
    eco_reparent_leaves 60 20
  }
  if {"drivers" in $steps} {
    eco_repeat_far_nets $slew_report 10
  }
  # dummy loads off, then register clock pins far from their leaf to a
  # nearer leaf of their branch, or else to a leaf of their own beside them.
  # They act from 55 ps, under the 60 ps limit, as a margin for the round's
  # own routes.
  if {"far" in $steps} {
    eco_drop_dummy_loads 55
    eco_rehome_far_sinks 55 25 25 15
  }
}

# far sinks of a leaf get a leaf of their own, read on the edit session's
# wires: in the leaves step any sink of a clock leaf, in the far step the
# register clock pins of any tree buffer
if {$session eq "split"} {
  source $flow_dir/clock_lib.tcl
  source $flow_dir/eco_steps.tcl
  if {"leaves" in $steps} {
    eco_split_leaves 60 15
  }
  if {"far" in $steps} {
    eco_split_leaves 55 25 clkbuf_* 1
  }
}

if {$session eq "setup"} {
  source $flow_dir/clock_lib.tcl
  source $flow_dir/eco_steps.tcl
  # Taps, gates and macro clock pins trimmed on the extracted wires, after
  # the leaves moved and split in the sessions before, whose nets it reads
  # on their global routes: the top tree's wide nets are slower on the
  # extracted wires than any estimate saw, by 9 to 48 ps at the taps' inputs
  # and differently in each quadrant (record Clock network, build m4).
  if {"clock" in $steps} {
    source $flow_dir/clock_fine.tcl
    trim_round_fine
  }
  # repair_design stops here with RSZ-0074 (no tree from the global routes of
  # a routed net), so slew is not repaired in this stage.
  if {"design" in $steps} {
    repair_design
  }
  if {"setup" in $steps} {
    eco_repair -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer"
    report_worst_slack -max
    report_tns
  }

  # setup slack of every endpoint at the slow corner, for the hold session
  set stream [open $build_dir/reports/${eco_stage}_setup_slacks.txt w]
  foreach pin [sta::endpoints] {
    set slack [endpoint_worst_slack $pin max]
    if {$slack < 1e20} {
      puts $stream [list [get_full_name $pin] $slack]
    }
  }
  close $stream
}

# Setup guard for the hold repair, which sees setup at the fast corner only,
# where most paths have hundreds of picoseconds to spare. Each register and
# macro endpoint's setup check takes an assigned value, its library setup
# time measured here plus the difference between its setup slack here and at
# the slow corner, so that the hold repair reads the setup slack that the
# setup session read. A guard on the register's clock pin, an uncertainty,
# would be shared by all its endpoints and replaces the clock's own. Ports
# take no guard. A buffer that the hold repair adds costs less here than at
# the slow corner, and the check session mends the difference.
if {$session eq "hold" && ("split" in $steps || "hold" in $steps)} {
  set worst_hold [sta::worst_slack -min]
  set guarded 0
  set worst_guarded 1e30
  set unguarded {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {![dict exists $slow_slack $name]} {
      continue
    }
    set slow [dict get $slow_slack $name]
    set fast [endpoint_worst_slack $pin max]
    set path_end {}
    if {![get_property $pin is_port]} {
      set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    }
    if {$path_end eq {}} {
      lappend unguarded $name $slow
      continue
    }
    set clock_pin [get_property $path_end endpoint_clock_pin]
    sta::set_assigned_check -setup -from $clock_pin -to $pin 0
    set library_setup [expr {[endpoint_worst_slack $pin max] - $fast}]
    sta::set_assigned_check -setup -from $clock_pin -to $pin [expr {$library_setup + max(0.0, $fast - $slow)}]
    set slack [endpoint_worst_slack $pin max]
    if {$slack > $slow + 0.01} {
      utl::error FLW 189 [format "setup guard at %s: %.2f ps, slow corner %.2f ps" $name $slack $slow]
    }
    set worst_guarded [expr {min($worst_guarded, $slack)}]
    incr guarded
  }
  if {$guarded == 0} {
    utl::error FLW 188 "no register or macro endpoint of $slacks_file found"
  }
  if {abs([sta::worst_slack -min] - $worst_hold) > 0.01} {
    utl::error FLW 189 "setup guard moved the worst hold slack from $worst_hold to [sta::worst_slack -min] ps"
  }
  set worst_unguarded 1e30
  foreach {name slow} $unguarded {
    set worst_unguarded [expr {min($worst_unguarded, $slow)}]
  }
  utl::info FLW 166 [format "setup guard on %d endpoints, worst guarded setup slack %.1f ps; %d endpoints without, worst slow setup slack %.1f ps" \
    $guarded $worst_guarded [expr {[llength $unguarded] / 2}] $worst_unguarded]
}
if {$session eq "hold"} {
  source $flow_dir/clock_lib.tcl
  source $flow_dir/eco_steps.tcl
  if {"split" in $steps} {
    eco_split_hold_chains $hold_margin 50
  }
  if {"hold" in $steps} {
    eco_repair -hold -hold_margin $hold_margin
    report_worst_slack -min
    report_tns -min
  }
}

# Setup after hold repair, resized where it fell under the margin. Hold
# buffers of the hold session keep their size, which holds their delay.
if {$session eq "check" && "setup" in $steps && [sta::worst_slack -max] < $setup_margin} {
  set held {}
  foreach name $hold_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $held $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      dict set held $name $inst
    }
  }
  eco_repair -setup -setup_margin $setup_margin -sequence "sizeup,swap"
  dict for {name inst} $held {
    $inst setDoNotTouch 0
  }
  report_worst_slack -max
  report_tns
}

# Only new and resized cells move: the rest are locked while the detailed
# placer runs, so that their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed cells, and the nets of changed cells or with changed pins
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_cells $name
  }
}
set cells_after {}
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] 1
}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed_cells $name
  }
}
set touched {}
foreach name $changed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $touched $name] &&
      (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
# A net whose wire is gone although its pins are the same is routed too: the
# repair of the second pass left two such nets, which sign-off's lvs found
# open. In each, one load pin had been disconnected and connected again (it
# came first in the net's pin list afterwards), and the wire had gone.
set wireless {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $touched $name] && ![dict exists $latest $name] &&
      [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched $name $net
    lappend wireless $name
  }
}
utl::info FLW 162 "[llength $wireless] nets with unchanged pins but no wire: [lrange $wireless 0 19]"
set removed_nets {}
dict for {name pins} $nets_before {
  if {[$block findNet $name] eq "NULL"} {
    lappend removed_nets $name
  }
}
utl::info FLW 160 "$session session: [llength $changed_cells] cells changed, [dict size $touched] nets to route again"

# this session's changes, for the sessions after it
set stream [open $build_dir/reports/${eco_stage}_${session}_changes.txt w]
foreach {kind names} [list cell $changed_cells net [dict keys $touched] removed $removed_nets] {
  foreach name $names {
    puts $stream [list $kind $name]
    dict lappend changes $kind $name
  }
}
close $stream

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

if {$session ne "check"} {
  write_db $build_dir/${eco_stage}_$session.odb
  exit
}

# every session's changes, against the database that the first one read
set changed_cells [lsort -unique [dict get $changes cell]]
set stream [open $build_dir/reports/${eco_stage}_cells.txt w]
puts $stream [join $changed_cells \n]
close $stream
set touched {}
foreach name [lsort -unique [dict get $changes net]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
set removed_nets {}
foreach name [lsort -unique [dict get $changes removed]] {
  if {[$block findNet $name] eq "NULL"} {
    lappend removed_nets $name
  }
}
utl::info FLW 168 "all sessions: [llength $changed_cells] cells changed, [dict size $touched] nets to route again"

# ECO_ROUTE=full: every wire goes and the whole block is routed again from
# its guides by flow/detail_route.tcl, since the router does not keep the
# corner spacing of M2 and M3 against wires that it holds (second pass: 29
# markers at sign-off). The guides of unchanged nets are those of the
# global route, and the changed nets got theirs just now.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  # pin access is found again for every cell (see flow/eco_route.tcl)
  set masters {}
  set access_indices 0
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set access_indices [expr {max($access_indices, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < $access_indices} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  utl::info FLW 262 "$destroyed wires destroyed for a full detailed route"

  # guides for every net, since the sessions' incremental routes made them
  set unguided {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 167 "[llength $unguided] nets without guides: [lrange $unguided 0 9]"
  }
  write_db $build_dir/${eco_stage}_grt.odb
  exit
}

set eco_nets [dict keys $touched]
set eco_cells $changed_cells
source [file join [file dirname [info script]] eco_route.tcl]

# nets that may differ from the routed database's, for scripts/eco_compare.py
set stream [open $build_dir/reports/${eco_stage}_nets.txt w]
puts $stream [join [lsort [concat [dict keys $routed] $removed_nets]] \n]
close $stream
if {[check_antennas -report_file $build_dir/reports/${eco_stage}_antennas.rpt] > 0} {
  utl::error FLW 161 "antenna violations on the routed nets, see reports/${eco_stage}_antennas.rpt"
}

# Each threshold voltage has its own implant layer, and a gap is filled
# with the flavour of its neighbours (DPL-0050 with only one).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $build_dir/$eco_stage.odb

# setup on the new wires, after the database is written; hold on them is
# left to the next stage's fast session
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_stage}_after.spef
read_spef $build_dir/${eco_stage}_after.spef
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators
