# One session for each mode and corner, as sign-off times them. The kit's
# fast SIMPLE RVT library gives XOR, XNOR and half-adder cells non-unate arcs
# where the slow one has unate pairs (STA-1111), and a session with both
# corners takes the slow library's arcs for both; on the 5_eco2 database of
# 9f5329e the one-corner session read the slew that sign-off read and the
# two-corner session 1.5 ps more. The slow session draws the setup and slew
# fixes, lists clock pin slew over 56 ps, and lists the setup slack of every
# endpoint under 100 ps for the fast session, which draws the slew and hold
# fixes on the slow sessions' swaps.
set mode $::env(DRAW_MODE)
set corner $::env(DRAW_CORNER)
set corners [list $corner]
set draw_from $::env(DRAW_FROM)
set draw_stage $::env(DRAW_STAGE)
source [file join [file dirname [info script]] setup.tcl]

# Slew is drawn at the limit itself. These sessions read the slew that
# sign-off reads to 0.1 ps, and a fix reroutes its nets among held wires in
# the densest places: with 315 ps, the move of two scan-enable pins at
# 315.1 ps and a buffer at a macro input at 319.6 ps left 17 and then 32
# corner-spacing markers around the rotator.
#
# Hold is drawn under 2 ps only. At 5 ps the last fixes of build m5 drew 18
# hold buffers at 2.6 to 4.9 ps in the west column, where these sessions
# read hold as sign-off does against a limit of 0, and their routes left
# corner-spacing markers there for five rounds.
foreach {name default} {DRAW_HOLD 2 DRAW_HOLD_STEP 10 DRAW_SETUP 3 DRAW_SETUP_COST 25
  DRAW_HOP 15 DRAW_SLEW 320 DRAW_MOVE_UM 25 DRAW_MOVE_SLEW 200 DRAW_CLOCK_SLEW 56} {
  set [string tolower $name] [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set hold_cell BUFx2_ASAP7_75t_R
set half_cell BUFx4f_ASAP7_75t_R

set ::clock_tree_built 1
read_db $build_dir/$draw_from.odb
set block [ord::get_db_block]

# parasitics, extracted by the first session
set spef $build_dir/${draw_stage}_draw.spef
if {$mode eq "func" && $corner eq "slow"} {
  file delete $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.new
  file rename -force $spef.new $spef
} elseif {![file exists $spef]} {
  utl::error FLW 290 "no parasitics $spef from the first session"
}
read_spef $spef

# after the parasitics, as in the final report
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
setup_optimisation

set out [open $build_dir/reports/${draw_stage}_draw_${mode}_$corner.txt w]
puts $out "# last fixes drawn on $draw_from, $mode mode, $corner corner ([file tail [info script]])"
set drawn 0
set unfixed 0
proc unfixed {text} {
  global out unfixed
  puts $out "# no fix: $text"
  utl::warn FLW 291 "no fix: $text"
  incr unfixed
}
proc draw {comment line} {
  global out drawn
  puts $out "# $comment"
  puts $out $line
  utl::info FLW 292 "$line ($comment)"
  incr drawn
}
# the worst slack of an endpoint over both clocks
proc worst_slack {pin min_max} {
  set worst 1e30
  foreach clock_name {clk axil_clk} {
    set slack [sta::endpoint_slack $pin $clock_name $min_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# an input of a standard-cell register, where a buffer can go beside it
proc is_register_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return 0
  }
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {[$master getType] eq "CORE" && [$master isSequential]}]
}

# the SLVT twin of an LVT or RVT cell, which differs only in its implants
proc faster_twin {cell} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] -> base]} {
    return {}
  }
  return [lindex [get_lib_cells -quiet */${base}SL] 0]
}
set swaps_file $build_dir/reports/${draw_stage}_draw_${mode}_swaps.txt
set swapped {}
proc swap {cell twin} {
  global swapped
  replace_cell $cell $twin
  dict set swapped [[sta::sta_to_db_inst $cell] getName] [get_name $twin]
}

set slack_file $build_dir/reports/${draw_stage}_draw_${mode}_setup.txt
source [file join [file dirname [info script]] eco_half.tcl]

# the output pin that drives a net, or {}
proc net_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}
proc is_buffer_driver {pin} {
  if {$pin eq {}} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match BUF* [get_property $cell ref_name]]
}
# the net at the top of a net's chain of buffers, as flow/eco_last.tcl finds it
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {![is_buffer_driver $driver]} {
      return $net
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    set above [get_nets -quiet -of_objects $input]
    if {$above eq ""} {
      return $net
    }
    set net $above
  }
}
# every net below a root through buffers, the root among them
proc tree_nets {root} {
  set nets [list $root]
  set names [list [get_full_name $root]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach load [get_pins -quiet -of_objects [lindex $nets $i] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {![string match BUF* [get_property $cell ref_name]]} {
        continue
      }
      set below [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      if {$below ne "" && [get_full_name $below] ni $names} {
        lappend nets $below
        lappend names [get_full_name $below]
      }
    }
  }
  return $nets
}
# another branch of the same tree for a load over the slew limit: the one
# with the nearest load within DRAW_MOVE_UM and no load over DRAW_MOVE_SLEW
proc nearer_branch {pin {move_um {}} {move_slew {}}} {
  global draw_move_um draw_move_slew block
  if {$move_um eq {}} {
    set move_um $draw_move_um
  }
  if {$move_slew eq {}} {
    set move_slew $draw_move_slew
  }
  set net [get_nets -of_objects $pin]
  set nets [tree_nets [tree_root $net]]
  if {[llength $nets] < 2} {
    return {}
  }

  # A buffer of the tree moved onto a branch below itself would close a loop,
  # so the branches that it drives are left out.
  set own_branches {}
  set cell [get_cells -of_objects $pin]
  if {[string match BUF* [get_property $cell ref_name]]} {
    set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    if {$output ne ""} {
      foreach below [tree_nets $output] {
        lappend own_branches [get_full_name $below]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  set best {}
  set best_distance {}
  foreach other $nets {
    if {[get_full_name $other] eq [get_full_name $net] || [get_full_name $other] in $own_branches
        || [net_driver $other] eq {}} {
      continue
    }
    set nearest {}
    set worst 0
    foreach load [get_pins -quiet -of_objects $other -filter "direction==input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok lx ly
      set distance [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$nearest ne {} && $nearest <= $move_um && $worst <= $move_slew
        && ($best_distance eq {} || $nearest < $best_distance)} {
      set best [list [sta::sta_to_db_net $other] $nearest $worst]
      set best_distance $nearest
    }
  }
  return $best
}

# slew at data inputs, in each session: at the fast corner some cells of the
# kit switch slower than at the slow one
proc draw_slew_fixes {} {
  global build_dir draw_stage mode corner draw_slew swapped half_cell
  set slew_report $build_dir/reports/${draw_stage}_draw_slew_${mode}_$corner.rpt
  set_max_transition $draw_slew [current_design]
  sta::redirect_file_begin $slew_report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set stream [open $slew_report]
  foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+ \(VIOLATED\)} $line -> name limit slew]} {
      utl::error FLW 293 "unparsed line of $slew_report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 294 "slew violator $name not found"
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      unfixed [format "slew %.1f ps at %s, on a clock net" $slew $name]
      continue
    }
    set driven 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driven 1
      }
    }
    if {!$driven} {
      unfixed [format "slew %.1f ps at %s, driven from a port" $slew $name]
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $draw_slew} {
      continue
    }
    set driver_cell [get_cells -of_objects [net_driver $net]]
    set twin [faster_twin $driver_cell]
    if {$twin ne {}} {
      set own [lindex [get_lib_cells -of_objects $driver_cell] 0]
      replace_cell $driver_cell $twin
      set now [get_property $pin slew_max]
      if {$now <= $draw_slew} {
        set db_name [[sta::sta_to_db_inst $driver_cell] getName]
        dict set swapped $db_name [get_name $twin]
        draw [format "slew %.1f ps at %s: its driver %s to SLVT, %.1f ps after" $slew $name $db_name $now] \
          "swap $db_name [get_name $twin]"
        continue
      }
      replace_cell $driver_cell $own
    }
    set branch [nearer_branch $pin]
    if {$branch ne {}} {
      lassign $branch other distance worst
      draw [format "slew %.1f ps at %s (%s): branch %s of the same tree has a load %.1f um away, %.1f ps of slew at worst" \
        $slew $name [$db_net getName] [$other getName] $distance $worst] "move $name [$other getName]"
    } else {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      lassign [[sta::sta_to_db_pin [net_driver $net]] getAvgXY] ok dx dy
      if {[half_way_off_macros $x $y $dx $dy] eq {}} {
        unfixed [format "slew %.1f ps at %s, no room for a buffer off the macros" $slew $name]
      } else {
        draw [format "slew %.1f ps at %s (%s)" $slew $name [$db_net getName]] "buffer $name $half_cell half"
      }
    }
  }
  close $stream
}

# Clock pin slew over 56 ps at SS is listed, not fixed. Sign-off holds it to
# 60 ps at TT. A move to a nearer net of the tree shifts the register's clock
# arrival: on r12 it moved spare_4_sdfhx1_1 onto its tap's net, and the
# scan path from it to spare_12_sdfhx1_1 missed hold by 4.3 ps at FF.
proc draw_clock_slew_fixes {} {
  global draw_clock_slew
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $draw_clock_slew} {
      unfixed [format "clock pin slew %.1f ps at %s" $slew [get_full_name $pin]]
    }
  }
}

if {$corner eq "fast"} {
  # setup slack from the slow session
  if {![file exists $slack_file]} {
    utl::error FLW 290 "no setup slacks $slack_file from the slow session"
  }
  set setup_slack {}
  set stream [open $slack_file]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 296 "unparsed line of $slack_file: $line"
    }
    dict set setup_slack {*}$line
  }
  close $stream

  # the slow sessions' swaps, so that hold is drawn on the faster cells
  foreach file [glob -nocomplain $build_dir/reports/${draw_stage}_draw_*_swaps.txt] {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 2} {
        utl::error FLW 296 "unparsed line of $file: $line"
      }
      lassign $line name twin
      set cell [get_cells -quiet $name]
      set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
      if {$cell eq "" || $lib_cell eq ""} {
        utl::error FLW 300 "swap of $name to $twin in $file: no such cell"
      }
      replace_cell $cell $lib_cell
    }
    close $stream
  }

  draw_slew_fixes

  # hold
  foreach pin [sta::endpoints] {
    set hold [worst_slack $pin min]
    if {$hold >= $draw_hold} {
      continue
    }
    set name [get_full_name $pin]
    set setup [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 100.0}]
    set buffers [expr {int(ceil(($draw_hold - $hold) / double($draw_hold_step)))}]
    if {![is_register_pin $pin]} {
      unfixed [format "hold %.1f ps at %s, not a register's input" $hold $name]
    } elseif {$setup - $buffers * $draw_setup_cost < $draw_setup} {
      unfixed [format "hold %.1f ps at %s, whose setup slack is %.1f ps" $hold $name $setup]
    } else {
      for {set n 0} {$n < $buffers} {incr n} {
        draw [format "hold %.1f ps at %s (setup %.1f ps or more), buffer %d of %d" \
          $hold $name $setup [expr {$n + 1}] $buffers] "buffer $name $hold_cell near"
      }
    }
  }
  set stream [open $build_dir/reports/${draw_stage}_draw_${mode}_fast_swaps.txt w]
  dict for {name twin} $swapped {
    puts $stream [list $name $twin]
  }
  close $stream
  close $out
  utl::info FLW 295 "$mode mode, fast corner: $drawn fixes drawn, $unfixed misses without a fix"
  exit
}

# setup slack under 100 ps, for the fast session
set stream [open $slack_file.new w]
foreach pin [sta::endpoints] {
  set setup [worst_slack $pin max]
  if {$setup < 100.0} {
    puts $stream [list [get_full_name $pin] $setup]
  }
}
close $stream
file rename -force $slack_file.new $slack_file

# setup: the longest wire of each failing endpoint's worst path where a
# buffer can stand off the macros
set hops {}
foreach pin [sta::endpoints] {
  set setup [worst_slack $pin max]
  if {$setup >= $draw_setup} {
    continue
  }
  set name [get_full_name $pin]

  # the slowest stages of the worst path to SLVT, four at most
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  set stages {}
  set previous {}
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {} && [get_property $point_pin direction] eq "output"} {
      lappend stages [list [expr {$arrival - [lindex $previous 1]}] [get_cells -of_objects $point_pin]]
    }
    set previous [list $point_pin $arrival]
  }
  set tried 0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    lassign $stage delay cell
    set twin [faster_twin $cell]
    if {$twin eq {} || $tried == 4} {
      continue
    }
    set db_name [[sta::sta_to_db_inst $cell] getName]
    swap $cell $twin
    incr tried
    set now [worst_slack $pin max]
    draw [format "setup %.1f ps at %s: %s (%.1f ps) to SLVT, %.1f ps after" \
      $setup $name $db_name $delay $now] "swap $db_name [get_name $twin]"
    if {$now >= $draw_setup} {
      break
    }
  }
  set setup [worst_slack $pin max]
  if {$setup >= $draw_setup} {
    continue
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  set wires {}
  set previous {}
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {} && [get_property $point_pin direction] eq "input"
        && [get_property [lindex $previous 0] direction] eq "output"} {
      lappend wires [list [expr {$arrival - [lindex $previous 1]}] $point_pin [lindex $previous 0]]
    }
    set previous [list $point_pin $arrival]
  }
  set best {}
  set longest 0
  foreach wire [lsort -real -decreasing -index 0 $wires] {
    lassign $wire delay load driver
    set longest [expr {max($longest, $delay)}]
    if {$delay < $draw_hop} {
      break
    }
    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    if {[half_way_off_macros $x $y $dx $dy] ne {}} {
      set best $load
      set best_delay $delay
      break
    }
  }
  if {$best eq {}} {
    unfixed [format "setup %.1f ps at %s, no wire of %.1f ps or more with room for a buffer (longest %.1f ps)" \
      $setup $name $draw_hop $longest]
  } elseif {![dict exists $hops [get_full_name $best]]} {
    dict set hops [get_full_name $best] [format "setup %.1f ps at %s: %.1f ps of wire into %s" \
      $setup $name $best_delay [get_full_name $best]]
  }
}
dict for {hop comment} $hops {
  draw $comment "buffer $hop $half_cell half"
}

draw_slew_fixes
draw_clock_slew_fixes

set stream [open $swaps_file w]
dict for {name twin} $swapped {
  puts $stream [list $name $twin]
}
close $stream
close $out
utl::info FLW 295 "$mode mode, slow corner: $drawn fixes drawn, $unfixed misses without a fix"
