# Clock gates and macros trimmed to their registers' mean on the parasitics
# in force, by pads added or taken off at the pin end of their chains. The
# tree's own balance is made on a wire estimate, which put branches up to
# 100 ps apart on the extracted wires.
set pad_master BUFx2_ASAP7_75t_L
set pad_delay 24.0
if {![info exists trim_index]} {
  set trim_index 0
}
source [file join [file dirname [info script]] clock_lib.tcl]

proc is_pad {inst} {
  return [string match clock_pad_* [get_full_name $inst]]
}

proc pin_driver {pin} {
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
}

proc add_pad {pin} {
  global trim_index pad_master
  set block [ord::get_db_block]
  set net [get_nets -of_objects $pin]
  set name clock_pad_trim_$trim_index
  set net_name clock_pad_trim_net_$trim_index
  incr trim_index
  make_instance $name $pad_master
  [odb::dbNet_create $block $net_name] setSigType CLOCK
  disconnect_pin $net $pin
  connect_pin [get_full_name $net] $name/A
  connect_pin $net_name $name/Y
  connect_pin $net_name $pin
  lassign [location_of $pin] x y
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the last pad goes only where another pad stays behind it
proc remove_pad {pin} {
  set pad [pin_driver $pin]
  if {$pad eq "" || ![is_pad $pad]} {
    return 0
  }
  set input_net [get_nets -of_objects [get_pins -of_objects $pad -filter "direction==input"]]
  set before [pin_driver [lindex [get_pins -of_objects $pad -filter "direction==input"] 0]]
  if {$before eq "" || ![is_pad $before]} {
    return 0
  }
  set output_net [get_full_name [get_nets -of_objects $pin]]
  disconnect_pin $output_net $pin
  delete_instance [get_full_name $pad]
  delete_net $output_net
  connect_pin [get_full_name $input_net] $pin
  return 1
}

# the net at the top of a pin's clock tree
proc root_net_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 64} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  }
  return [get_full_name $net]
}

# register-tree leaf buffers that the tree stage moved onto the trunks
proc moved_leaves {port} {
  global leaf_pins
  set found {}
  foreach inst [get_cells -quiet clock_pad_*] {
    set load_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    foreach pin [get_pins -quiet -of_objects $load_net -filter "direction==input"] {
      set load [get_cells -of_objects $pin]
      if {[is_buffer $load] && ![string match clock_* [get_full_name $load]] && [root_net_of $pin] eq [get_full_name [port_net $port]]} {
        dict set leaf_pins [get_full_name $pin] $port
        lappend found $pin
      }
    }
  }
  return $found
}

# a pad more between a register tree's root buffer and its registers, the
# trunks left as they are
proc delay_tree {port} {
  global trim_index pad_master
  set block [ord::get_db_block]
  set root_buffer ""
  foreach pin [get_pins -of_objects [port_net $port] -filter "direction==input"] {
    if {[is_buffer [get_cells -of_objects $pin]]} {
      set root_buffer [get_cells -of_objects $pin]
    }
  }
  set net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction==output"]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {![string match clock_trunk_* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend loads $pin
    }
  }
  set name clock_pad_trim_$trim_index
  set net_name clock_pad_trim_net_$trim_index
  incr trim_index
  make_instance $name $pad_master
  [odb::dbNet_create $block $net_name] setSigType CLOCK
  foreach load $loads {
    disconnect_pin $net $load
    connect_pin $net_name $load
  }
  connect_pin [get_full_name $net] $name/A
  connect_pin $net_name $name/Y
  lassign [driver_location $net] x y
  set inst [$block findInst $name]
  $inst setLocation $x [expr {$y + 3000}]
  $inst setPlacementStatus PLACED
}

proc trim_round {{apply 1}} {
  global pad_delay
  set changed 0

  # the two clocks' registers first, since their gates follow them
  set gap [expr {[register_mean clk] - [register_mean axil_clk]}]
  set early [expr {$gap > 0 ? "axil_clk" : "clk"}]
  set count [expr {$apply ? round(abs($gap) / $pad_delay) : 0}]
  for {set n 0} {$n < $count} {incr n} {
    delay_tree $early
    incr changed
  }
  utl::info FLW 171 [format "clk registers %.1f ps after axil_clk's, %d pads added to %s" $gap $count $early]
  if {$count > 0} {
    estimate_parasitics -global_routing
  }

  foreach port {clk axil_clk} {
    set target [register_mean $port]
    set pins {}
    foreach pin [sinks_below [port_net $port]] {
      if {[is_gate_pin $pin] || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend pins $pin
      }
    }
    foreach pin [moved_leaves $port] {
      lappend pins $pin
    }
    set moves {}
    set worst 0.0
    foreach pin $pins {
      set error [expr {[branch_arrival $pin] - $target}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) > 0.75 * $pad_delay} {
        lappend moves [list $pin [expr {-round($error / $pad_delay)}]]
      }
    }
    set stuck 0
    if {!$apply} {
      set moves {}
    }
    foreach move $moves {
      lassign $move pin count
      for {set n 0} {$n < abs($count)} {incr n} {
        if {$count > 0} {
          add_pad $pin
          incr changed
        } elseif {[remove_pad $pin]} {
          incr changed
        } else {
          incr stuck
          break
        }
      }
    }
    utl::info FLW 170 [format "%s registers at %.1f ps, %d of %d gate and macro pins off by %.1f ps at most, %d late on their last pad" \
      $port $target [llength $moves] [llength $pins] $worst $stuck]
  }
  return $changed
}
