# Clock gates and macros hang on the clock trees at the arrival their
# branches need. They hang on trunks of their own: a chain of strong buffers
# from the register tree's root buffer to each group of pins, so that hanging
# them loads no net of the register tree and the registers' mean arrival,
# which is the target, does not move while they are hung. The trunks leave
# after the root buffer and its wire from the port, which both sides then
# share, so the derates count on less of the insertion. Each pin is joined to
# the trunk that ends nearest it through a chain of pad buffers, spaced along
# the way, that makes up the rest of its arrival. Where a branch can't come
# that early, the register trees of both clocks are delayed behind their root
# buffers to one common target, so that paths between the domains see no
# skew from the trees either.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_master BUFx2_ASAP7_75t_L
set pad_delay 24.0
set wire_delay 0.5
set pad_index 0
set chains {}
set trunk_master BUFx12f_ASAP7_75t_L
set trunk_step 90.0
set trunk_group 70.0
set trunk_index 0
set delay_index 0

source [file join [file dirname [info script]] clock_lib.tcl]

# A buffer of a trunk, placed, with its output on a new clock net.
proc trunk_buffer {source x y} {
  global trunk_index trunk_master
  set name clock_trunk_$trunk_index
  set net_name clock_trunk_net_$trunk_index
  incr trunk_index
  make_instance $name $trunk_master
  [odb::dbNet_create [ord::get_db_block] $net_name] setSigType CLOCK
  connect_pin $source $name/A
  connect_pin $net_name $name/Y
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net_name
}

# Trunks from a register tree's root buffer to its gates. The gates are grouped on a grid of
# trunk_group microns; each group gets a chain of strong buffers, one every
# trunk_step microns along an L-shaped way from the root buffer to the
# group's centre, behind one trunk buffer there. The result is a list of taps,
# one a group: the last net, its arrival and the point the pads start from.
proc build_trunks {port pins} {
  global dbu trunk_step trunk_group roots
  set groups {}
  foreach pin $pins {
    lassign [location_of $pin] x y
    set key [list [expr {int($x / ($trunk_group * $dbu))}] [expr {int($y / ($trunk_group * $dbu))}]]
    dict lappend groups $key [list $x $y]
  }
  set start [dict get $roots $port]
  lassign [driver_location $start] px py
  set root [trunk_buffer [get_full_name $start] $px [expr {$py + 2 * $dbu}]]
  set ends {}
  dict for {key points} $groups {
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    set dx [expr {$cx - $px}]
    set dy [expr {$cy - $py}]
    set length [expr {abs($dx) + abs($dy)}]
    set stages [expr {max(1, int(ceil($length / ($trunk_step * $dbu))))}]
    set source $root
    for {set n 0} {$n <= $stages} {incr n} {
      # distance along the way, x first, then y
      set along [expr {$length * $n / $stages}]
      if {$along <= abs($dx)} {
        set x [expr {$px + ($dx < 0 ? -$along : $along)}]
        set y $py
      } else {
        set x $cx
        set y [expr {$py + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
      }
      set source [trunk_buffer $source $x $y]
    }
    lappend ends [list $source [list [expr {round($cx)}] [expr {round($cy)}]]]
  }
  estimate_parasitics -placement
  set taps {}
  foreach end $ends {
    lassign $end net point
    set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
    lappend taps [list [get_nets $net] [arrival_of $driver] [list $point]]
  }
  utl::info FLW 157 "$port: [dict size $groups] trunks for [llength $pins] gate and macro pins"
  return $taps
}

# gates and macros of each clock
set gate_pins {clk {} axil_clk {}}
set macro_pins {clk {} axil_clk {}}
foreach held $held_pins {
  lassign $held pin port
  if {[is_gate_pin $pin]} {
    dict lappend gate_pins $port $pin
  } else {
    dict lappend macro_pins $port $pin
  }
}

# A chain of pads after a register tree's root buffer, which delays the
# registers but not the trunks. A strong buffer at its end drives the tree's
# first level again.
proc delay_registers {port pads} {
  global delay_index pad_master trunk_master roots
  if {$pads == 0} {
    return
  }
  set block [ord::get_db_block]
  set net [dict get $roots $port]
  set loads {}
  set chained 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set load [get_full_name [get_cells -of_objects $pin]]
    if {![string match clock_trunk_* $load]} {
      lappend loads $pin
    }
    if {[string match clock_delay_* $load]} {
      set chained 1
    }
  }
  foreach load $loads {
    disconnect_pin $net $load
  }
  set source [get_full_name $net]
  lassign [driver_location $net] x y
  # a chain that is there already keeps its strong buffer
  set last [expr {$chained ? $pads - 1 : $pads}]
  for {set n 0} {$n <= $last} {incr n} {
    set name clock_delay_$delay_index
    set net_name clock_delay_net_$delay_index
    incr delay_index
    make_instance $name [expr {$n < $pads ? $pad_master : $trunk_master}]
    [odb::dbNet_create $block $net_name] setSigType CLOCK
    connect_pin $source $name/A
    connect_pin $net_name $name/Y
    set inst [$block findInst $name]
    $inst setLocation [expr {$x + ($n + 1) * 400}] [expr {$y + 3000}]
    $inst setPlacementStatus PLACED
    set source $net_name
  }
  foreach load $loads {
    connect_pin $source $load
  }
}

# the arrival a gate's branch would have with no pads
proc earliest_branch {pin} {
  global pad_delay
  return [expr {[branch_arrival $pin] - ([pads_of $pin] - [least_pads $pin]) * $pad_delay}]
}

# the net after each register tree's root buffer
set roots {}
foreach port {clk axil_clk} {
  foreach pin [get_pins -of_objects [port_net $port] -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    if {[is_buffer $inst]} {
      dict set roots $port [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    }
  }
  if {![dict exists $roots $port]} {
    utl::error FLW 155 "$port has no root buffer"
  }
}

# Gates and macros first, on their trunks, aimed at the registers' mean
# arrival.
set trunks {clk {} axil_clk {}}
foreach port {clk axil_clk} {
  set target($port) [register_mean $port]
  utl::info FLW 151 [format "%s registers at %.1f ps, %d clock gates and %d macro pins to hang" \
    $port $target($port) [llength [dict get $gate_pins $port]] [llength [dict get $macro_pins $port]]]
  set pins [concat [dict get $gate_pins $port] [dict get $macro_pins $port]]
  if {[llength $pins] > 0} {
    dict set trunks $port [build_trunks $port $pins]
    hang_all $port $pins [lrepeat [llength $pins] $target($port)] 100.0 [dict get $trunks $port]
  }
}

# Where a branch can't come as early as the registers even with the fewest
# pads, the registers of both clocks are delayed to it instead, and the two
# clocks then share one target, so that paths between the domains see no
# skew from the trees either.
estimate_parasitics -placement
set common [expr {max([register_mean clk], [register_mean axil_clk])}]
foreach port {clk axil_clk} {
  foreach pin [concat [dict get $gate_pins $port] [dict get $macro_pins $port]] {
    set common [expr {max($common, [earliest_branch $pin])}]
  }
}
foreach port {clk axil_clk} {
  set pads [expr {max(0, round(($common - [register_mean $port]) / $pad_delay))}]
  delay_registers $port $pads
  utl::info FLW 158 [format "%s registers delayed by %d pads towards %.1f ps" $port $pads $common]
}

# rounds of trimming towards each clock's registers
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  foreach port {clk axil_clk} {
    set target($port) [register_mean $port]
    set pins [concat [dict get $gate_pins $port] [dict get $macro_pins $port]]
    set moved [trim_all $port $pins $target($port) [dict get $trunks $port]]
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, abs([branch_arrival $pin] - $target($port)))}]
    }
    utl::info FLW 153 [format "%s round %d: registers at %.1f ps, %d pins moved, worst branch then %.1f ps off" \
      $port $round $target($port) $moved $worst]
  }
}
# Leaf buffers of the register trees whose registers arrive over a pad
# from the mean (sparse leaves far from the tree's taps) move onto the
# trunks as well, and a few more rounds follow.
set leaf_pins {}
estimate_parasitics -placement
foreach port {clk axil_clk} {
  set target($port) [register_mean $port]
  set leaves {}
  foreach sink [sinks_below [port_net $port]] {
    if {[is_gate_pin $sink] || ![get_property $sink is_register_clock]} {
      continue
    }
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction==output"]]
    if {$driver ne "" && [is_buffer $driver] && ![string match clock_* [get_full_name $driver]]} {
      dict lappend leaves [get_full_name $driver] [arrival_of $sink]
    }
  }
  set moved {}
  dict for {leaf arrivals} $leaves {
    if {abs([mean_of $arrivals] - $target($port)) > $pad_delay} {
      set pin [get_pins -of_objects [get_cells $leaf] -filter "direction==input"]
      dict set leaf_pins [get_full_name $pin] $port
      lappend moved $pin
    }
  }
  utl::info FLW 152 [format "%s: %d of %d leaf buffers more than %.0f ps from the registers' mean move onto the trunks" \
    $port [llength $moved] [dict size $leaves] $pad_delay]
  if {[llength $moved] > 0} {
    if {[dict get $trunks $port] eq ""} {
      dict set trunks $port [build_trunks $port $moved]
    }
    hang_all $port $moved [lrepeat [llength $moved] $target($port)] 100.0 [dict get $trunks $port]
    dict set macro_pins $port [concat [dict get $macro_pins $port] $moved]
  }
}

# the earlier clock's registers delayed again to the later one's
estimate_parasitics -placement
set gap [expr {[register_mean clk] - [register_mean axil_clk]}]
if {abs($gap) > 0.75 * $pad_delay} {
  set early [expr {$gap > 0 ? "axil_clk" : "clk"}]
  delay_registers $early [expr {round(abs($gap) / $pad_delay)}]
  utl::info FLW 158 [format "%s registers delayed by %d more pads, %.1f ps behind" $early \
    [expr {round(abs($gap) / $pad_delay)}] [expr {abs($gap)}]]
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  foreach port {clk axil_clk} {
    set target($port) [register_mean $port]
    set pins [concat [dict get $gate_pins $port] [dict get $macro_pins $port]]
    set moved [trim_all $port $pins $target($port) [dict get $trunks $port]]
    utl::info FLW 153 [format "%s leaf round %d: registers at %.1f ps, %d pins moved" $port $round $target($port) $moved]
  }
}

estimate_parasitics -placement
utl::info FLW 154 [format "clk registers at %.1f ps, axil_clk registers at %.1f ps" \
  [register_mean clk] [register_mean axil_clk]]

# every gate and macro pin on a tree
set open_pins {}
foreach held $held_pins {
  if {[get_nets -quiet -of_objects [lindex $held 0]] eq ""} {
    lappend open_pins [get_full_name [lindex $held 0]]
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 156 "clock pins left off the trees: $open_pins"
}
