# Arrivals at the slow corner (late-derated) at every top-tree buffer, tap,
# gate tap and clock gate: at its input, its output and the mean of the
# registers below it, on the global route's wires (CLOCK_PARASITICS=
# global_routing) or on a SPEF (CLOCK_SPEF). scripts/clock_points_diff.py
# sets two such lists side by side. Writes CLOCK_POINTS.
set corners slow
source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/clock_lib.tcl

read_db $build_dir/$::env(CLOCK_STAGE).odb
set ::clock_tree_built 1
read_sdc $func_sdc
setup_optimisation
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  utl::error FLW 317 "neither CLOCK_SPEF nor CLOCK_PARASITICS=global_routing given"
}

proc register_mean_below {net} {
  set arrivals {}
  foreach sink [sinks_below $net] {
    if {![is_gate_pin $sink] && [get_property $sink is_register_clock]} {
      lappend arrivals [arrival_of $sink]
    }
  }
  if {[llength $arrivals] == 0} {
    return -
  }
  return [format %.1f [mean_of $arrivals]]
}

set out [open $::env(CLOCK_POINTS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input $name/CLK
    set output $name/GCLK
    set kind gate
  } elseif {[regexp {^clock_(top|tap|gate_tap)_\d+$} $name]} {
    set input $name/A
    set output $name/Y
    set kind buffer
  } else {
    continue
  }
  set in_arrival [arrival_of [get_pins $input]]
  set out_arrival [arrival_of [get_pins $output]]
  if {![string is double -strict $in_arrival] || ![string is double -strict $out_arrival]} {
    utl::error FLW 318 "$name has no arrival"
  }
  puts $out [format "%s %s %.1f %.1f %.1f %s" $kind [get_full_name [get_cells $name]] $in_arrival $out_arrival \
    [get_property [get_pins $input] slew_max] [register_mean_below [get_nets -of_objects [get_pins $output]]]]
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 319 "no clock point found"
}
utl::info FLW 320 "$count clock points written to $::env(CLOCK_POINTS)"
