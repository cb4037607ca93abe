# The last fixes on the routed database, from the list that ECO_LIST names:
# the one that flow/eco_draw.tcl draws from the database's own extracted
# timing, merged over both modes by flow/eco_draw_merge.py. A line "buffer
# PIN CELL near|half" puts a new CELL in front of PIN alone, fed from PIN's
# net, next to PIN's cell (near, for hold) or half-way from the net's driver
# (half, for a long wire's slew or delay). Every other cell is locked while
# the new ones are legalised, and only the nets that change are routed
# (flow/eco_route.tcl), with the rounds against corner-spacing markers after
# it, as in the respin.
# A line "move PIN NET" takes PIN off its net onto NET, another branch of
# the same buffer tree (both nets must reach one root net through buffers
# alone, or the stage stops): a load that hangs at the far end of one branch
# goes to a nearer one, and no cell is added.
source [file join [file dirname [info script]] setup.tcl]

set eco_from $::env(ECO_FROM)
set eco_stage $::env(ECO_STAGE)
set ::clock_tree_built 1
load_stage $eco_from.odb
set block [ord::get_db_block]
remove_fillers

set eco_list $::env(ECO_LIST)
set stream [open $eco_list]
set lines [split [read $stream] \n]
close $stream
# the net at the top of a net's chain of buffers
proc buffer_tree_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 283 "a buffer with an unconnected input on the way to the root"
    }
  }
}

source [file join [file dirname [info script]] eco_half.tcl]

set touched {}
set new_cells {}
set rewired_cells {}
set index 0
set moves 0
set swaps 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {!([llength $line] == 4 && [lindex $line 0] eq "buffer" && [lindex $line 3] in {near half})
      && !([llength $line] == 3 && [lindex $line 0] in {move swap})} {
    utl::error FLW 275 "unparsed line of $eco_list: $line"
  }

  # another threshold voltage of the same cell: the kit's twins differ only
  # in their implant layers, so nothing moves and no wire changes
  if {[lindex $line 0] eq "swap"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 1]]]
    }
    set master [[ord::get_db] findMaster [lindex $line 2]]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 297 "no cell [lindex $line 1] or no master [lindex $line 2]"
    }
    set old [$inst getMaster]
    set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
    set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
        || $old_pins ne $new_pins} {
      utl::error FLW 298 "[lindex $line 2] is no twin of [$old getName]"
    }
    $inst swapMaster $master
    utl::info FLW 299 "[$inst getName] from [$old getName] to [$master getName]"
    incr swaps
    continue
  }
  set pin_name [lindex $line 1]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # the database keeps the brackets of bus names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 276 "no cell for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {[lindex $line 0] eq "move"} {
    set to_net [$block findNet [lindex $line 2]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $to_net eq "NULL"
        || [$iterm getIoType] ne "INPUT"} {
      utl::error FLW 284 "no input pin $pin_name on a net, or no net [lindex $line 2]"
    }
    set net [$iterm getNet]
    set root [buffer_tree_root $net]
    set to_root [buffer_tree_root $to_net]
    if {$root ne $to_root} {
      utl::error FLW 285 "$pin_name: [$net getName] (from [$root getName]) and\
        [$to_net getName] (from [$to_root getName]) are not one buffer tree"
    }
    $iterm disconnect
    $iterm connect $to_net
    foreach changed [list $net $to_net] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
      dict set touched [$changed getName] $changed
    }
    lappend rewired_cells [$inst getName]
    utl::info FLW 286 "$pin_name moved from [$net getName] to [$to_net getName], both from [$root getName]"
    incr moves
    continue
  }
  set cell_name [lindex $line 2]
  set where [lindex $line 3]
  set master [[ord::get_db] findMaster $cell_name]
  if {$iterm eq "NULL" || $master eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 277 "no pin $pin_name on a net, or no cell $cell_name"
  }
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      set driver $other
    }
  }
  if {$driver eq {}} {
    utl::error FLW 278 "the net of $pin_name has no driving cell"
  }
  lassign [$iterm getAvgXY] ok x y
  if {$where eq "half"} {
    lassign [$driver getAvgXY] ok dx dy
    set point [half_way_off_macros $x $y $dx $dy]
    if {$point eq {}} {
      utl::error FLW 288 "$pin_name: no point between it and its driver off the macros"
    }
    lassign $point x y share
    if {$share != 0.5} {
      utl::info FLW 287 [format "%s: half-way lies on a macro, the buffer goes %.0f%% of the way from the pin" \
        $pin_name [expr {100 * $share}]]
    }
  }
  set buffer [odb::dbInst_create $block $master eco_last_$index]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block eco_last_net_$index]
  $iterm disconnect
  $iterm connect $new_net
  set input {}
  set output {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $new_net
  foreach changed [list $net $new_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
    dict set touched [$changed getName] $changed
  }
  lappend new_cells eco_last_$index
  utl::info FLW 279 "eco_last_$index ($cell_name, $where) in front of $pin_name, fed from [$net getName]"
  incr index
}
if {$index + $moves + $swaps == 0} {
  utl::error FLW 280 "$eco_list names no fix"
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

set eco_nets [dict keys $touched]
set eco_cells [concat $new_cells $rewired_cells]
set routed {}
if {[llength $eco_nets] > 0} {
  source [file join [file dirname [info script]] eco_route.tcl]
}
set stream [open $build_dir/reports/${eco_stage}_nets.txt w]
puts $stream [join [lsort [dict keys $routed]] \n]
close $stream
if {[check_antennas -report_file $build_dir/reports/${eco_stage}_antennas.rpt] > 0} {
  utl::error FLW 281 "antenna violations on the routed nets, see reports/${eco_stage}_antennas.rpt"
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $build_dir/$eco_stage.odb
