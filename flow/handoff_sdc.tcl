lassign [split $::env(HANDOFF_VIEW) _] mode corner
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set flow_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# The parasitics go in before the constraints, so that the budgets count from
# the registers' mean arrival on the final wires, as in sign-off. The SDC sets
# port loads after that, which the timer takes only from a fresh SPEF.
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $build_dir/6_final.spef

# options of a port delay as a dict; without -min or -max it sets both
proc parse_delay {command arguments} {
  set delay [dict create clock "" reference "" min_max {} rise_fall {} add 0 value "" ports ""]
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    switch -- $argument {
      -clock { dict set delay clock [lindex $arguments [incr i]] }
      -reference_pin { dict set delay reference [lindex $arguments [incr i]] }
      -max - -min { dict lappend delay min_max [string range $argument 1 end] }
      -rise - -fall { dict lappend delay rise_fall [string range $argument 1 end] }
      -add_delay { dict set delay add 1 }
      default {
        if {[string match -* $argument] && ![string is double -strict $argument]} {
          error "$command: $argument is not handled"
        }
        lappend positional $argument
      }
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    error "$command $arguments: expected a delay and a port list"
  }
  dict set delay value [lindex $positional 0]
  dict set delay ports [lindex $positional 1]
  if {![llength [dict get $delay min_max]]} {
    dict set delay min_max {max min}
  }
  if {![llength [dict get $delay rise_fall]]} {
    dict set delay rise_fall {rise fall}
  }
  return $delay
}

# write_sdc gives every port delay as the timer holds it, with the reference
# pin that at_mean_arrival chose: {input|output port clock max|min rise|fall}
# {value reference}
file mkdir $build_dir/logs
set held_sdc $build_dir/logs/6_handoff_${mode}_${corner}_held.sdc
write_sdc -no_timestamp -digits 6 $held_sdc
set held [dict create]

proc record_held {command args} {
  global held
  set delay [parse_delay $command $args]
  set direction [dict get {set_input_delay input set_output_delay output} $command]
  foreach port [dict get $delay ports] {
    foreach min_max [dict get $delay min_max] {
      foreach rise_fall [dict get $delay rise_fall] {
        dict set held [list $direction $port [dict get $delay clock] $min_max $rise_fall] \
          [list [dict get $delay value] [dict get $delay reference]]
      }
    }
  }
}

set reader [interp create -safe]
$reader eval {proc unknown {args} {}}
foreach command {set_input_delay set_output_delay} {
  $reader alias $command record_held $command
}
foreach query {get_ports get_pins get_clocks} {
  $reader alias $query lindex
}
set file [open $held_sdc]
$reader eval [read $file]
close $file
interp delete $reader

# The reference of each clock is the register clock pin that at_mean_arrival
# chose. Its arrival is taken late for -max and early for -min, as the timer
# does with a reference pin, and with the rising edge at the pin.
set references [dict create]
dict for {key entry} $held {
  lassign $entry value reference
  if {$reference ne ""} {
    dict set references [lindex $key 2] $reference 1
  }
}
set arrivals [dict create]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has port budgets against [dict size $pins] reference pins"
  }
  set pin [get_pins [dict keys $pins]]
  foreach min_max {max min} {
    set arrival [get_property $pin arrival_${min_max}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no $min_max arrival of $clock at [get_full_name $pin]"
    }
    dict set arrivals $clock $min_max $arrival
  }
}

proc delay_number {direction value clock min_max reference} {
  global arrivals
  if {$reference eq ""} {
    set number $value
  } elseif {$direction eq "input"} {
    set number [expr {$value + [dict get $arrivals $clock $min_max]}]
  } else {
    set number [expr {$value - [dict get $arrivals $clock $min_max]}]
  }
  set text [format %.1f $number]
  return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

# The flow SDC is evaluated again in a safe interpreter, in which object
# queries return their own text and each SDC command writes itself out. Port
# delays are written with the numbers above instead of the reference pin.
set tokens [dict create]
set emitted {}
set written [dict create]

proc word {value} {
  global tokens
  if {[dict exists $tokens $value]} {
    return $value
  }
  return [list $value]
}

proc query {name args} {
  global tokens
  set text "\[[join [lmap item [concat [list $name] $args] {word $item}]]\]"
  dict set tokens $text 1
  return $text
}

proc emit {name args} {
  global emitted
  lappend emitted [join [lmap item [concat [list $name] $args] {word $item}]]
  return ""
}

proc port_names {token} {
  set objects [uplevel #0 [string range $token 1 end-1]]
  if {![llength $objects]} {
    error "$token matches no port"
  }
  return [lmap object $objects {get_full_name $object}]
}

proc emit_delay {command args} {
  global written
  set delay [parse_delay $command $args]
  set direction [dict get {set_input_delay input set_output_delay output} $command]
  set clock [dict get $delay clock]
  set ports [dict get $delay ports]
  set names [port_names $ports]
  foreach min_max [dict get $delay min_max] {
    set number [delay_number $direction [dict get $delay value] $clock $min_max \
      [dict get $delay reference]]
    set line [list -clock $clock -$min_max]
    if {[llength [dict get $delay rise_fall]] == 1} {
      lappend line -[dict get $delay rise_fall]
    }
    if {[dict get $delay add]} {
      lappend line -add_delay
    }
    emit $command {*}$line $number $ports
    foreach port $names {
      foreach rise_fall [dict get $delay rise_fall] {
        dict set written [list $direction $port $clock $min_max $rise_fall] $number
      }
    }
  }
  return ""
}

proc mean_reference {clock} {
  return [list -clock $clock -reference_pin [query mean_arrival $clock]]
}

proc budget_note {file} {
  global flow_sdc corner arrivals emitted
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "$flow_sdc reads $file, which this script does not know"
  }
  lappend emitted \
    "# Each delay is the budget against the ideal edge of a propagated clock," \
    "# counted from the clock's arrival at a register near the mean of its" \
    "# registers at the $corner corner: an input delay is the budget plus that" \
    "# arrival and an output delay the budget minus it, the late arrival for" \
    "# -max and the early one for -min. The numbers hold at this corner only."
  dict for {clock times} $arrivals {
    lappend emitted [format "#   %-9s late %7.1f ps, early %7.1f ps" $clock \
      [dict get $times max] [dict get $times min]]
  }
  return ""
}

set evaluator [interp create -safe]
$evaluator eval {set ::clock_tree_built 1}
$evaluator alias source budget_note
$evaluator alias at_mean_arrival mean_reference
foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers} {
  $evaluator alias $name query $name
}
foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
  set_driving_cell set_load set_input_transition set_timing_derate set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_clock_gating_check group_path} {
  $evaluator alias $name emit $name
}
foreach name {set_input_delay set_output_delay} {
  $evaluator alias $name emit_delay $name
}

# Comments before a command go out with the first command that writes
# something, and a blank line in the flow SDC starts a new paragraph.
set header "# generated by flow/handoff_sdc.tcl from the $mode mode constraints and the final database, $corner corner"
set time_unit [dict get {-12 ps -9 ns} [expr {round(log10([sta::unit_scale time]))}]]
set load_unit [dict get {-15 fF -12 pF} [expr {round(log10([sta::unit_scale capacitance]))}]]
set lines [list $header "set_units -time $time_unit -capacitance $load_unit"]
set comments {}
set paragraph_open 0
set command ""
set file [open $flow_sdc]
foreach line [split [read $file] \n] {
  if {$command eq ""} {
    set text [string trim $line]
    if {$text eq ""} {
      set paragraph_open 0
      continue
    }
    if {[string index $text 0] eq "#"} {
      lappend comments $line
      continue
    }
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set emitted {}
  $evaluator eval $command
  set command ""
  if {[llength $emitted]} {
    if {!$paragraph_open} {
      lappend lines ""
      set paragraph_open 1
    }
    lappend lines {*}$comments {*}$emitted
    set comments {}
  }
}
close $file
interp delete $evaluator
if {$command ne ""} {
  error "$flow_sdc ends inside a command"
}

# The written delays must be exactly those the timer holds, turned into numbers.
set expected [dict create]
dict for {key entry} $held {
  lassign $key direction port clock min_max
  lassign $entry value reference
  dict set expected $key [delay_number $direction $value $clock $min_max $reference]
}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $written]]] {
  set held_number [expr {[dict exists $expected $key] ? [dict get $expected $key] : "none"}]
  set written_number [expr {[dict exists $written $key] ? [dict get $written $key] : "none"}]
  if {$held_number ne $written_number} {
    error "port delay $key: the timer holds $held_number, the hand-off would have $written_number"
  }
}
if {[lsearch -exact $lines "set_propagated_clock \[all_clocks\]"] < 0} {
  error "$flow_sdc does not propagate all clocks once the tree is built"
}

file mkdir $build_dir/views
set handoff_sdc $build_dir/views/kafue_corr_${mode}_$corner.sdc
set file [open $handoff_sdc.new w]
puts $file [join $lines \n]
close $file
file rename -force $handoff_sdc.new $handoff_sdc
set ports [lsort -unique [lmap key [dict keys $written] {lindex $key 1}]]
puts "wrote $handoff_sdc with delays on [llength $ports] ports"
