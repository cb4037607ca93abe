# placement picture: units in colour, macros outlined and named
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set db_path [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$project_dir/build/kafue_corr/3_place.odb"}]
set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$project_dir/doc/layout.png"}]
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
close $dump

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
try {
  exec $python $flow_dir/layout_picture.py placement $dump_path $picture "kafue_corr placed, [file tail $db_path], drawn by flow/picture.tcl" >@ stdout 2>@ stderr
} finally {
  file delete $dump_path
}
exit
