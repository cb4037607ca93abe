set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set corners [list $corner]
set rounding_state $::env(ROUNDING_STATE)
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $build_dir/6_final.odb

# parasitics before the constraints: the port budgets count from the clock
# pin at the registers' mean arrival, which is chosen when the SDC is read
read_spef $build_dir/6_final.spef
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
setup_optimisation

set min_max [dict get {slow max fast min} $corner]
set report $build_dir/reports/6_final_${mode}_${corner}_$rounding_state.txt
set out [open $report w]
foreach clock_name {clk axil_clk} {
  set worst ""
  set total 0.0
  set failing 0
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
    }
  }
  puts $out [format "summary %-6s %-6s rounding %-4s %-9s wns %9.1f tns %12.1f failing %6d" \
    $mode $corner $rounding_state $clock_name $worst $total $failing]
}
close $out
report_checks -path_delay $min_max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
