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

# Clock gates, and register-tree leaf buffers moved onto the trunks, stand
# for the registers below them.
proc has_branch {pin} {
  global leaf_pins
  if {[is_gate_pin $pin]} {
    return 1
  }
  return [expr {[info exists leaf_pins] && [dict exists $leaf_pins [get_full_name $pin]]}]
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
  if {[has_branch $pin]} {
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
  lassign $tap_point tap_x tap_y
  set source $tap_net
  set made {}
  for {set n 0} {$n < $pads} {incr n} {
    # the first pad at the tree net, the rest evenly towards the pin
    set share [expr {$pads > 1 ? double($n) / ($pads - 1) : 0.0}]
    set pad_x [expr {round($tap_x + $share * ($x - $tap_x))}]
    set pad_y [expr {round($tap_y + $share * ($y - $tap_y))}]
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

# a hung pin off its tree, its pads gone
proc unhang {pin} {
  global chains
  set old_net [get_nets -quiet -of_objects $pin]
  if {$old_net ne ""} {
    disconnect_pin $old_net $pin
  }
  if {[dict exists $chains $pin]} {
    foreach pad [lindex [dict get $chains $pin] 1] {
      set out_net [get_full_name [get_nets -of_objects [get_pins $pad/Y]]]
      delete_instance $pad
      delete_net $out_net
    }
    dict unset chains $pin
  }
}

# A macro pin keeps one pad, so that a leaf net of the register tree sees
# one small input; a gate may sit on its trunk's net itself.
proc least_pads {pin} {
  if {[has_branch $pin]} {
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
    if {[has_branch $pin]} {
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
