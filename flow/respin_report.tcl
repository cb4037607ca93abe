# Timing of the respin's own paths on the final database: the clamp flag's
# set path from clk into axil_clk, and the read of bit 1 of IRQ_STATUS.
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
read_sdc $func_sdc
setup_optimisation

set stream [open $build_dir/reports/5_respin_changes.txt]
set changes [read $stream]
close $stream
if {![regexp -line {^flag_register (\S+) (\S+)$} $changes -> flop leaf] ||
    ![regexp -line {^read_register (\S+)$} $changes -> read_flop]} {
  utl::error FLW 214 "no flag or read register in reports/5_respin_changes.txt"
}

set min_max [dict get {slow max fast min} $corner]
set report $build_dir/reports/6_respin_timing_$corner.txt
set out [open $report w]
foreach {label pin} [list set $flop/D read $read_flop/D] {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $min_max] 0]
  if {$path eq ""} {
    utl::error FLW 215 "no timed path to $pin"
  }
  puts $out [format "summary %-4s %-5s %s -> %s slack %.1f" $label $corner \
    [get_full_name [get_property $path startpoint]] $pin [get_property $path slack]]
}
puts $out "flag register $flop on $leaf"
close $out
report_checks -to [get_pins $flop/D] -path_delay $min_max -group_path_count 3 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -to [get_pins $read_flop/D] -path_delay $min_max \
  -fields {fanout capacitance slew} -digits 1 >> $report
