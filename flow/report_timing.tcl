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

set out [open $report w]
puts $out "mode $mode, corner $corner, $check, parasitics from placement, ps"
foreach clock_name {clk axil_clk} {
  set worst ""
  set total 0.0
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
    }
  }
  puts $out [format "summary %-6s %-6s %-6s %-9s wns %9.1f tns %12.1f" $mode $corner $check $clock_name $worst $total]
}
close $out

report_checks -path_delay $min_max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
