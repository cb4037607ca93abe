set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
setup_optimisation
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
set min_max [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set report $build_dir/reports/3_place_${mode}_$corner.txt

# Endpoints count under their unit as in the cell report, and under
# "ports" when they are outputs.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set parts [split [get_full_name [$pin instance]] /]
  if {[llength $parts] == 1} {
    set unit top
  } elseif {[lindex $parts 0] eq "u_warp" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] /]
  } else {
    set unit [lindex $parts 0]
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

set out [open $report w]
puts $out "mode $mode, corner $corner, $check, parasitics from placement, ps"
foreach clock_name {clk axil_clk} {
  set worst ""
  set total 0.0
  set failing 0
  set units {}
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $clock_name $min_max]
    if {abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
      set unit [unit_of $pin]
      if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 $pin]
      }
      lassign [dict get $units $unit] unit_worst unit_failing unit_pin
      if {$slack < $unit_worst} {
        set unit_worst $slack
        set unit_pin $pin
      }
      dict set units $unit [list $unit_worst [expr {$unit_failing + 1}] $unit_pin]
    }
  }
  puts $out [format "summary %-6s %-6s %-6s %-9s wns %9.1f tns %12.1f failing %6d" \
    $mode $corner $check $clock_name $worst $total $failing]

  # each unit's worst path, from its start to its end
  dict for {unit figures} $units {
    lassign $figures unit_worst unit_failing unit_pin
    set path [lindex [find_timing_paths -to $unit_pin -path_delay $min_max] 0]
    puts $out [format "  %-9s %-28s worst %9.1f failing %6d  %s -> %s" $clock_name $unit \
      $unit_worst $unit_failing [get_full_name [get_property $path startpoint]] [get_full_name $unit_pin]]
  }
}
close $out

report_checks -path_delay $min_max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
