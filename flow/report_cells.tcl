set build_dir $::env(BUILD_DIR)
set stage $::env(CELL_STAGE)
read_db $build_dir/$stage.odb

# Cells count under their unit, the first level of the hierarchy and the
# second inside the warp path. Lane indices are merged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set parts [split [$inst getName] /]
  if {[llength $parts] == 1} {
    set unit top
  } elseif {[lindex $parts 0] eq "u_warp" && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] /]
  } else {
    set unit [lindex $parts 0]
  }
  regsub -all {\\\[[0-9]+\\\]} $unit {[*]} unit
  if {[$master isBlock]} {
    set unit macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set unit taps
  }
  dict incr counts $unit
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] : 0.0}]
  dict set areas $unit [expr {[dict get $areas $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* [$master getName]]} {
    dict incr flops $unit
  }
}

set out [open $build_dir/reports/${stage}_cells.txt w]
puts $out [format "%-36s %8s %8s %10s" unit cells flops area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts $out [format "%-36s %8d %8d %10.1f" $unit [dict get $counts $unit] $flop_count [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $out [format "%-36s %8d %8s %10.1f" total $total_cells "" $total_area]
close $out
