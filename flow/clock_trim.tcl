# Clock gates and macros trimmed to their registers' mean on the parasitics
# in force, by pads added or taken off at the pin end of their chains. The
# tree's own balance is made on a wire estimate, which put branches up to
# 100 ps apart on the extracted wires.

# A pad added at a pin's end of its chain, with no wire of its own, adds
# about 20 ps at the slow corner.
set pad_master BUFx2_ASAP7_75t_L
set pad_delay 20.0
# Pads of an earlier session keep their names, and a second instance of the
# same name crashed OpenROAD in make_instance.
if {![info exists trim_index]} {
  set trim_index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_pad_trim_(\d+)$} [$inst getName] -> index]} {
      set trim_index [expr {max($trim_index, $index + 1)}]
    }
  }
}
source [file join [file dirname [info script]] clock_lib.tcl]

proc is_pad {inst} {
  return [string match clock_pad_* [get_full_name $inst]]
}

# pads between a pin and the trunk or tree net it hangs on
proc chain_pads {pin} {
  set count 0
  set driver [pin_driver $pin]
  while {$driver ne "" && [is_pad $driver] && $count < 64} {
    incr count
    set driver [pin_driver [lindex [get_pins -of_objects $driver -filter "direction==input"] 0]]
  }
  return $count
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

# A gate may sit on its trunk itself. Elsewhere the last pad goes only where
# another pad stays behind it, so that no tree net drives a macro pin or a
# leaf buffer's wire.
proc remove_pad {pin} {
  set pad [pin_driver $pin]
  if {$pad eq "" || ![is_pad $pad]} {
    return 0
  }
  set input_net [get_nets -of_objects [get_pins -of_objects $pad -filter "direction==input"]]
  set before [pin_driver [lindex [get_pins -of_objects $pad -filter "direction==input"] 0]]
  if {![is_gate_pin $pin] && ($before eq "" || ![is_pad $before])} {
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

# One round measures first and changes after, since the timer can't be asked
# again on global-route parasitics once the netlist has changed. The caller
# estimates the parasitics again after the next route. A plan names pins, so
# that a session on extracted wires can measure and another one apply it:
# OpenROAD crashed in make_instance after read_spef.
proc trim_round {{apply 1}} {
  set plan [trim_measure]
  if {!$apply} {
    return 0
  }
  return [trim_apply $plan]
}

proc trim_measure {} {
  global pad_delay

  set pins {}
  foreach port {clk axil_clk} {
    set target($port) [register_mean $port]
    set found {}
    foreach pin [sinks_below [port_net $port]] {
      if {[is_gate_pin $pin] || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend found $pin
      }
    }
    foreach pin [moved_leaves $port] {
      lappend found $pin
    }
    dict set pins $port $found

    # Pins later than a pad even with the fewest pads their chain can keep
    # move the registers' target instead: the tree gets pads behind its
    # root buffer, and every other pin follows.
    set late 0.0
    foreach pin $found {
      set error [expr {[branch_arrival $pin] - $target($port)}]
      dict set errors [get_full_name $pin] $error
      set least [expr {[is_gate_pin $pin] ? 0 : 1}]
      set late [expr {max($late, $error - ([chain_pads $pin] - $least) * $pad_delay)}]
    }
    set delays($port) [expr {$late > 0.75 * $pad_delay ? round($late / $pad_delay) : 0}]
  }

  # the two clocks' registers to one target
  set gap [expr {$target(clk) + $delays(clk) * $pad_delay - $target(axil_clk) - $delays(axil_clk) * $pad_delay}]
  set early [expr {$gap > 0 ? "axil_clk" : "clk"}]
  incr delays($early) [expr {round(abs($gap) / $pad_delay)}]
  utl::info FLW 171 [format "clk registers at %.1f ps, axil_clk registers at %.1f ps, delayed by %d and %d pads" \
    $target(clk) $target(axil_clk) $delays(clk) $delays(axil_clk)]

  set moves {}
  foreach port {clk axil_clk} {
    set count 0
    set worst 0.0
    foreach pin [dict get $pins $port] {
      set error [expr {[dict get $errors [get_full_name $pin]] - $delays($port) * $pad_delay}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) > 0.75 * $pad_delay} {
        lappend moves [list [get_full_name $pin] [expr {-round($error / $pad_delay)}]]
        incr count
      }
    }
    utl::info FLW 170 [format "%s: %d of %d gate, macro and leaf pins off by %.1f ps at most" \
      $port $count [llength [dict get $pins $port]] $worst]
  }
  return [list delays [array get delays] moves $moves]
}

proc trim_apply {plan} {
  array set delays [dict get $plan delays]
  set changed 0
  foreach port {clk axil_clk} {
    for {set n 0} {$n < $delays($port)} {incr n} {
      delay_tree $port
      incr changed
    }
  }
  set stuck 0
  foreach move [dict get $plan moves] {
    lassign $move name count
    set pin [get_pins $name]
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
  utl::info FLW 173 "$changed pads added or taken off, $stuck pins at their fewest pads"
  return $changed
}
