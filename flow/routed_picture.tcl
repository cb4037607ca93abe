# routed picture: units in colour under dimmed signal routing, macros
# outlined and named, no supply grid
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set db_path [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$project_dir/build/kafue_corr/6_final.odb"}]
set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$project_dir/doc/layout_routed.png"}]
read_db $db_path
set block [ord::get_db_block]

set dump [file tempfile dump_path picture.shapes]
set die [$block getDieArea]
puts $dump "dbu [$block getDbUnitsPerMicron]"
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  puts $dump "inst [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master isBlock]"
}

# signal wires, without vias
set wires 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $dump "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr wires
      }
    }
  }
}
close $dump
if {$wires == 0} {
  file delete $dump_path
  utl::error FLW 191 "no signal routing in $db_path"
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
try {
  exec $python $flow_dir/layout_picture.py routed $dump_path $picture "kafue_corr routed, [file tail $db_path], drawn by flow/routed_picture.tcl" >@ stdout 2>@ stderr
} finally {
  file delete $dump_path
}
exit
