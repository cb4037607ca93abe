# clock trees of clk and axil_clk as flight lines, sinks faint
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set db_path [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$project_dir/build/kafue_corr/4_cts.odb"}]
set picture [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$project_dir/runs/clock_tree.png"}]
read_db $db_path
set block [ord::get_db_block]
foreach port {clk axil_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 192 "no net on clock port $port in $db_path"
  }
}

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

# Walk each tree from its port. A buffer or inverter passes the clock on, a
# clock gate only from its clock pin, and every other pin is a sink.
set queue {}
foreach port {clk axil_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  lappend queue [list [$bterm getNet] $port 0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $dump "clockport $port [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set visited [dict create]
set sinks [dict create clk 0 axil_clk 0]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net port depth driver_x driver_y
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] found x y
    lappend loads $x $y
    set passes [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
    set gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {[$master isBlock] || !($passes || $gate)} {
      puts $dump "clockcell [$inst getName] $port sink"
      dict incr sinks $port
      continue
    }
    puts $dump "clockcell [$inst getName] $port [expr {$gate ? "gate" : "buffer"}]"
    set leaf 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lassign [$output getAvgXY] found x y
        lappend queue [list [$output getNet] $port [expr {$depth + 1}] $x $y]
      }
    }
  }
  puts $dump "clocknet $port $depth $leaf $driver_x $driver_y $loads"
}
close $dump
dict for {port count} $sinks {
  if {$count == 0} {
    file delete $dump_path
    utl::error FLW 193 "no clock sinks found from port $port in $db_path"
  }
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
try {
  exec $python $flow_dir/layout_picture.py clock $dump_path $picture "kafue_corr clock trees, [file tail $db_path], drawn by flow/clock_picture.tcl" >@ stdout 2>@ stderr
} finally {
  file delete $dump_path
}
exit
