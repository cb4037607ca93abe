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
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavours $flavour
  }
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
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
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

# threshold flavours of the standard cells without the taps
set standard [tcl::mathop::+ {*}[dict values $flavours]]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $out [format "%-36s %8d %7.1f%%" $name $count [expr {100.0 * $count / $standard}]]
}
close $out
