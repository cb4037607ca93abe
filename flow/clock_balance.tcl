# Clock gates and macros hang on the clock trees at the arrival their
# branches need. Clock gates hang on trunks of their own: a chain of strong
# buffers from the clock port to each group of gates, so that hanging them
# loads no net of the register tree and the registers' mean arrival, which
# is the target, does not move while they are hung. Each gate's pin is joined
# to the trunk that ends nearest it through a chain of pad buffers that makes
# up the rest of its arrival. Macro clock pins, whose branch is zero, hang on
# the nearest net of the register tree in the same way. axil_clk is then
# delayed at its root to the arrival of clk, so that paths between the
# domains see no skew from the trees.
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

proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects $inst] is_buffer]
}

# A pin's own shape, which for a macro lies on its edge, not at its centre.
proc location_of {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the driver and loads of a net, where a new branch can leave it
proc net_points {net} {
  set net [sta::sta_to_db_net $net]
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# where a net's driver sits, a port or a cell
proc driver_location {net} {
  set net [sta::sta_to_db_net $net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {port} {
  return [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
}

proc arrival_of {pin} {
  return [get_property $pin arrival_max_rise]
}

# the clock pins below a net, through buffers
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      if {[is_buffer $inst]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc is_gate_pin {pin} {
  return [string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The register tree of a clock is every buffered net with a register below
# it, leaving out the pad chains, which are rebuilt as they are trimmed. A
# net's arrival is its earliest load's.
proc register_tree {port} {
  set taps {}
  set pending [list [port_net $port]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach sink [sinks_below $net] {
      if {![is_gate_pin $sink] && [get_property $sink is_register_clock]} {
        set has_register 1
        break
      }
    }
    if {!$has_register} {
      continue
    }
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      if {[string match clock_pad_* [get_full_name $inst]]} {
        continue
      }
      lappend arrivals [arrival_of $pin]
      if {[is_buffer $inst]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      }
    }
    lappend taps [list $net [tcl::mathfunc::min {*}$arrivals] [net_points $net]]
  }
  return $taps
}

# ungated registers on a clock, and their mean arrival
proc register_mean {port} {
  set arrivals {}
  foreach sink [sinks_below [port_net $port]] {
    if {![is_gate_pin $sink] && [get_property $sink is_register_clock]} {
      lappend arrivals [arrival_of $sink]
    }
  }
  return [mean_of $arrivals]
}

# the arrival that a hung pin stands for: its branch's registers, or itself
proc branch_arrival {pin} {
  if {[is_gate_pin $pin]} {
    set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
    set arrivals {}
    foreach sink [sinks_below [get_nets -of_objects $output]] {
      if {[get_property $sink is_register_clock]} {
        lappend arrivals [arrival_of $sink]
      }
    }
    return [mean_of $arrivals]
  }
  return [arrival_of $pin]
}

# A gate's own branch, from its clock pin to the mean of its registers. A
# gate that is not yet hung is estimated from its register count, at about
# 40 ps for the gate and 40 ps a level of the tree below it.
proc gate_branch {pin} {
  if {[get_nets -quiet -of_objects $pin] ne ""} {
    set arrival [arrival_of $pin]
    if {$arrival ne "" && abs($arrival) < 1e20} {
      return [expr {[branch_arrival $pin] - $arrival}]
    }
  }
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
  set count [llength [sinks_below [get_nets -of_objects $output]]]
  return [expr {40.0 + 40.0 * ceil(log(max($count, 2)) / log(8))}]
}

# A chain of pads from a tree net to a pin. The first pad sits at the tree
# net, so that the tree sees one small input and not the wire to the pin.
proc hang {pin tap_net pads tap_point} {
  global pad_index pad_master chains
  set old_net [get_nets -quiet -of_objects $pin]
  if {$old_net ne ""} {
    disconnect_pin $old_net $pin
  }

  # old pads go first
  if {[dict exists $chains $pin]} {
    foreach pad [lindex [dict get $chains $pin] 1] {
      set out_net [get_full_name [get_nets -of_objects [get_pins $pad/Y]]]
      delete_instance $pad
      delete_net $out_net
    }
  }

  lassign [location_of $pin] x y
  set source $tap_net
  set made {}
  for {set n 0} {$n < $pads} {incr n} {
    if {$n == 0} {
      lassign $tap_point pad_x pad_y
    } else {
      set pad_x $x
      set pad_y $y
    }
    set name clock_pad_$pad_index
    set net_name clock_pad_net_$pad_index
    incr pad_index
    make_instance $name $pad_master
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    connect_pin $source $name/A
    connect_pin $net_name $name/Y
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation $pad_x $pad_y
    $inst setPlacementStatus PLACED
    set source $net_name
    lappend made $name
  }
  connect_pin $source $pin
  dict set chains $pin [list $tap_net $made $tap_point]
}

# A macro pin keeps one pad, so that a leaf net of the register tree sees
# one small input; a gate may sit on its trunk's net itself.
proc least_pads {pin} {
  if {[is_gate_pin $pin]} {
    return 0
  }
  return 1
}

proc pads_of {pin} {
  global chains
  return [llength [lindex [dict get $chains $pin] 1]]
}

# First choice of tree net for every hung pin. Every choice is made on the
# timing as it stands, and the changes follow, so that the timer updates once.
proc hang_all {port pins targets {reach 30.0} {taps ""}} {
  global dbu pad_delay wire_delay
  if {$taps eq ""} {
    set taps [register_tree $port]
  }
  set choices {}
  foreach pin $pins target $targets {
    set branch 0.0
    if {[is_gate_pin $pin]} {
      set branch [gate_branch $pin]
    }
    set need [expr {$target - $branch}]
    lassign [location_of $pin] x y
    set best ""
    foreach tap $taps {
      lassign $tap net arrival points
      set distance 1e9
      foreach point $points {
        lassign $point tap_x tap_y
        set here [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
        if {$here < $distance} {
          set distance $here
          set nearest $point
        }
      }
      set spare [expr {$need - $arrival - $wire_delay * $distance - [least_pads $pin] * $pad_delay}]
      if {$distance > $reach} {
        set cost [expr {2e6 + $distance}]
      } elseif {$spare < 0} {
        set cost [expr {1e6 - $spare}]
      } else {
        set cost $spare
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $spare $nearest]
      }
    }
    lassign $best cost net spare point
    set least [least_pads $pin]
    lappend choices [list $pin $net [expr {max($least, $least + round($spare / $pad_delay))}] $point]
  }
  foreach choice $choices {
    hang {*}$choice
  }
}

# Pads are added or taken off where a hung pin is more than 0.75 pads from
# its target, and a pin that is late on a single pad moves to an earlier net,
# which may be further away.
proc trim_all {port pins target {taps ""}} {
  global pad_delay chains
  set changes {}
  set late {}
  set late_targets {}
  foreach pin $pins {
    set error [expr {[branch_arrival $pin] - $target}]
    if {abs($error) <= 0.75 * $pad_delay} {
      continue
    }
    set pads [pads_of $pin]
    set least [least_pads $pin]
    if {$error > 0 && $pads == $least} {
      lappend late $pin
      lappend late_targets [expr {$target - $error}]
      continue
    }
    set wanted [expr {max($least, $pads - round($error / $pad_delay))}]
    if {$wanted != $pads} {
      lassign [dict get $chains $pin] tap_net made tap_point
      lappend changes [list $pin $tap_net $wanted $tap_point]
    }
  }
  foreach change $changes {
    hang {*}$change
  }
  if {[llength $late] > 0} {
    hang_all $port $late $late_targets 80.0 $taps
  }
  return [expr {[llength $changes] + [llength $late]}]
}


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

# Trunks from a clock port to its gates. The gates are grouped on a grid of
# trunk_group microns; each group gets a chain of strong buffers, one every
# trunk_step microns along an L-shaped way from the port to the group's
# centre, behind one root buffer at the port. The result is a list of taps,
# one a group: the last net, its arrival and the point the pads start from.
proc build_trunks {port pins} {
  global dbu trunk_step trunk_group
  set groups {}
  foreach pin $pins {
    lassign [location_of $pin] x y
    set key [list [expr {int($x / ($trunk_group * $dbu))}] [expr {int($y / ($trunk_group * $dbu))}]]
    dict lappend groups $key [list $x $y]
  }
  set port_net [port_net $port]
  lassign [driver_location $port_net] px py
  set root [trunk_buffer [get_full_name $port_net] $px [expr {$py + 2 * $dbu}]]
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

# A chain of pads between a clock port and its register tree, which delays
# the registers and the macros on that tree but not the gates' trunks.
proc delay_registers {port pads} {
  global delay_index pad_master
  set block [ord::get_db_block]
  set net [port_net $port]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {![string match clock_trunk_* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend loads $pin
    }
  }
  foreach load $loads {
    disconnect_pin $net $load
  }
  set source [get_full_name $net]
  lassign [driver_location $net] x y
  for {set n 0} {$n < $pads} {incr n} {
    set name clock_delay_$delay_index
    set net_name clock_delay_net_$delay_index
    incr delay_index
    make_instance $name $pad_master
    [odb::dbNet_create $block $net_name] setSigType CLOCK
    connect_pin $source $name/A
    connect_pin $net_name $name/Y
    set inst [$block findInst $name]
    $inst setLocation [expr {$x + $n * 400}] [expr {$y + 3000}]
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
