# Steps of the repair on the routed database that edit the netlist at the
# cause of a miss read on the extracted wires, ahead of repair_timing. Each
# names what it changed with an FLW message. Read by flow/eco.tcl, with the
# extracted parasitics loaded.

proc eco_um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc eco_min_arrival {pin} {
  set best {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {[eco_number $value] && ($best eq {} || $value < $best)} {
      set best $value
    }
  }
  return $best
}

# A net that an earlier step of the session changed has no wire, and the
# extracted parasitics it had no longer fit its pins, so that timing read on
# it or below it comes out early. A step reads no timing on such a net: the
# net waits for a later session, which times it on its global route.
# flow/eco.tcl keeps the pins that each net had at the session's start in
# nets_before.
proc eco_changed {db_net} {
  global nets_before
  if {![info exists nets_before]} {
    utl::error FLW 325 "no pins of the nets at the session's start"
  }
  # an unconnected pin (a spare buffer's output) has no wire to misread
  if {$db_net eq "NULL"} {
    return 0
  }
  set name [$db_net getName]
  return [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $db_net]}]
}

proc eco_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# Hold repair names its buffers hold<N>, inside a module's name where the
# netlist keeps one (g_lane\[3\].u_lane/hold13628).
proc eco_is_hold {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

# Hold buffers on a shared segment. The hold repair put chains of delay
# buffers after a launching register where one load needed hold (the scan
# input of the next register in the chain) and another carried a long setup
# path: the third pass's worst setup path, from the fill stream's output
# register to the tile-cache macros, ran through 96 ps of such buffers. A
# load of a chain is moved to the chain's input net when its hold slack
# less the chain's delay still leaves the margin and its setup slack is under
# the threshold; the hold repair that follows mends what the move costs.
proc eco_split_hold_chains {hold_margin setup_threshold} {
  set moved 0
  set checked 0
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_hold [$inst getName]]} {
      lappend chains [get_cells [$inst getName]]
    }
  }
  foreach cell $chains {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    # the chain's input net, up through every hold buffer, and the input
    # pin of the chain's first buffer on it
    set first [get_pins -of_objects $cell -filter "direction==input"]
    set head_net [get_nets -of_objects $first]
    set guard 0
    while {[incr guard] < 64} {
      set driver [eco_driver $head_net]
      if {$driver eq "" || ![eco_is_hold [get_full_name [get_cells -quiet -of_objects $driver]]]} {
        break
      }
      set first [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      set head_net [get_nets -of_objects $first]
    }
    set head_arrival [eco_min_arrival $first]
    if {$head_arrival eq {}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set load_cell [get_full_name [get_cells -of_objects $load]]
      if {[eco_is_hold $load_cell]} {
        continue
      }
      incr checked
      set setup [get_property $load slack_max]
      set hold [get_property $load slack_min]
      set arrival [eco_min_arrival $load]
      if {![eco_number $setup] || ![eco_number $hold] || $arrival eq {}} {
        continue
      }
      set chain [expr {$arrival - $head_arrival}]
      if {$setup < $setup_threshold && $hold - $chain >= $hold_margin} {
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $head_net]
        utl::info FLW 250 [format "%s moved before its hold chain at %s: setup %.1f ps, hold %.1f ps less %.1f ps" \
          [get_full_name $load] [get_full_name $cell] $setup $hold $chain]
        incr moved
      }
    }
  }
  utl::info FLW 251 "$moved of $checked loads of hold chains moved to the chains' input nets"
}

# Leaf buffers far from their parent: the tree builder hung the spare
# clusters' leaves, at the core's edge, from tree buffers up to 70 um away
# (clkbuf_leaf_296_clk: 119 ps of slew at its input, its sinks 61 ps after
# the port registers' mean on the third pass). Such a leaf is moved to the
# nearest tree buffer of its parent's level and clock.
proc eco_reparent_leaves {slew_limit min_gain_um} {
  set block [ord::get_db_block]
  set moved 0
  set skipped 0
  foreach cell [get_cells -quiet clkbuf_leaf_*] {
    set input [get_pins -of_objects $cell -filter "direction==input"]
    if {[eco_changed [[sta::sta_to_db_pin $input] getNet]]} {
      incr skipped
      continue
    }
    set slew [get_property $input slew_max]
    if {![eco_number $slew] || $slew <= $slew_limit} {
      continue
    }
    set parent_pin [eco_driver [get_nets -of_objects $input]]
    if {$parent_pin eq ""} {
      continue
    }
    set parent [get_full_name [get_cells -of_objects $parent_pin]]
    if {![regexp {^(clkbuf_\d+_)\d+(_.*)$} $parent -> prefix suffix]} {
      utl::warn FLW 252 "$parent, the parent of [get_full_name $cell], is no level buffer of the tree"
      continue
    }
    set leaf [sta::sta_to_db_inst $cell]
    lassign [eco_centre $leaf] x y
    lassign [eco_centre [sta::sta_to_db_inst [get_cells -of_objects $parent_pin]]] px py
    set parent_distance [expr {abs($px - $x) + abs($py - $y)}]
    set best {}
    set best_distance {}
    foreach candidate [get_cells -quiet ${prefix}*${suffix}] {
      lassign [eco_centre [sta::sta_to_db_inst $candidate]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq {} || [eco_um [expr {$parent_distance - $best_distance}]] < $min_gain_um} {
      # no nearer parent: a repeater of the parent's cell half-way
      if {[eco_um $parent_distance] < 2 * $min_gain_um} {
        continue
      }
      set parent_inst [sta::sta_to_db_inst [get_cells -of_objects $parent_pin]]
      set master [$parent_inst getMaster]
      # New names are made from the database's name of the leaf, which keeps
      # the tree builder's escaped slashes (clkbuf_leaf_0_u_warp\/u_cache\/...).
      # The timing name has plain slashes: a cell or net named from it is
      # written to the parasitics file as a path into modules that do not
      # exist, and the timing reads that follow found no parasitics for it
      # (7 fed leaves of the tile-cache bank clock, 592 warnings STA-1650 and
      # STA-1648 in the second repair round, where sign-off, which renames
      # such names before it extracts, saw them).
      set repeater [odb::dbInst_create $block $master [$leaf getName]_feed]
      $repeater setLocation [expr {($px + $x) / 2 - [$master getWidth] / 2}] [expr {($py + $y) / 2}]
      $repeater setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block clknet_[string range [$leaf getName] 7 end]_feed]
      $feed_net setSigType CLOCK
      set iterm [sta::sta_to_db_pin $input]
      set parent_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed_net
      [$repeater findITerm A] connect $parent_net
      [$repeater findITerm Y] connect $feed_net
      utl::info FLW 263 [format "%s fed through a repeater half-way from %s (%.1f um); input slew was %.1f ps" \
        [get_full_name $cell] $parent [eco_um $parent_distance] $slew]
      incr moved
      continue
    }
    set new_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $best -filter "direction==output"]]]
    set iterm [sta::sta_to_db_pin $input]
    $iterm disconnect
    $iterm connect $new_net
    utl::info FLW 253 [format "%s moved from %s (%.1f um) to %s (%.1f um); input slew was %.1f ps" \
      [get_full_name $cell] $parent [eco_um $parent_distance] [get_full_name $best] [eco_um $best_distance] $slew]
    incr moved
  }
  utl::info FLW 254 "$moved leaf buffers moved to a nearer parent or fed through a repeater, $skipped on nets changed in this session not read"
}

# Sinks far from their leaf buffer: spare flops at a cluster's edge got up to
# 107 ps of clock slew at the typical corner, against 60, on leaf nets that
# spanned 47 um (third pass). Such sinks get a leaf buffer of their own, of
# the same cell, beside them and fed from the leaf buffer's input net. The
# leaves are the cells that match pattern; with registers_only, only
# register clock pins count as sinks, for patterns that take in inner
# levels of a tree too.
#
# The far sinks of one leaf are grouped by place, and each group gets its
# own buffer in the middle of its box. A group's box spans at most
# min_distance_um in width plus height, so every sink stands within half of
# that from its buffer. One buffer at the mean of all far sinks stood 127 um
# from one of them on build r12 (three sinks of the tile cache's bank clock,
# two near (198, 32) and one at (96, 118)), and that pin got 96.4 ps of
# clock slew at the typical corner, against 60.
proc eco_split_leaves {slew_limit min_distance_um {pattern clkbuf_leaf_*} {registers_only 0}} {
  set block [ord::get_db_block]
  set span [expr {round($min_distance_um * [$block getDbUnitsPerMicron])}]
  set added 0
  set skipped 0
  # every leaf's far sinks are read before the first buffer goes in, since
  # a new buffer changes the net above the leaves beside it
  set plans {}
  foreach cell [get_cells -quiet $pattern] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    set leaf [sta::sta_to_db_inst $cell]
    if {[eco_changed [sta::sta_to_db_net $net]] || [eco_changed [[$leaf findITerm A] getNet]]} {
      incr skipped
      continue
    }
    lassign [eco_centre $leaf] x y
    # groups: {x_low y_low x_high y_high {iterm ...}}
    set groups {}
    foreach sink [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {$registers_only && (![get_property $sink is_register_clock] ||
          [string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] name]] ||
          [[[[sta::sta_to_db_pin $sink] getInst] getMaster] isBlock])} {
        continue
      }
      set slew [get_property $sink slew_max]
      set iterm [sta::sta_to_db_pin $sink]
      lassign [eco_centre [$iterm getInst]] sx sy
      if {!([eco_number $slew] && $slew > $slew_limit &&
          [eco_um [expr {abs($sx - $x) + abs($sy - $y)}]] > $min_distance_um)} {
        continue
      }
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] x0 y0 x1 y1 members
        set x0 [expr {min($x0, $sx)}]
        set y0 [expr {min($y0, $sy)}]
        set x1 [expr {max($x1, $sx)}]
        set y1 [expr {max($y1, $sy)}]
        if {($x1 - $x0) + ($y1 - $y0) <= $span} {
          lappend members $iterm
          lset groups $i [list $x0 $y0 $x1 $y1 $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $sx $sy $sx $sy [list $iterm]]
      }
    }
    if {[llength $groups] > 0} {
      lappend plans [list $cell $leaf $groups]
    }
  }
  foreach plan $plans {
    lassign $plan cell leaf groups
    set master [$leaf getMaster]
    set input_net [[$leaf findITerm A] getNet]
    set index 0
    foreach group $groups {
      lassign $group x0 y0 x1 y1 members
      incr index
      # from the database's name, as for the repeaters above; the first
      # group keeps the name that a single buffer had
      set name [$leaf getName]_split
      if {$index > 1} {
        append name _$index
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}] [expr {($y0 + $y1) / 2}]
      $inst setPlacementStatus PLACED
      set split_net [odb::dbNet_create $block clknet_[string range $name 7 end]]
      $split_net setSigType CLOCK
      [$inst findITerm A] connect $input_net
      [$inst findITerm Y] connect $split_net
      set names {}
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $split_net
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      utl::info FLW 255 [format "%s added for %d sinks of %s in a box of %.1f by %.1f um: %s" \
        $name [llength $members] [get_full_name $cell] [eco_um [expr {$x1 - $x0}]] [eco_um [expr {$y1 - $y0}]] $names]
      incr added
    }
  }
  utl::info FLW 256 "$added leaf buffers added, $skipped leaves on nets changed in this session not read"
}

# Nets over the slew limit whose driver stands far from its loads: on the
# third pass a wire buffer of the scan enable sat 54 um outside its 27 loads'
# box (637 ps at the slow corner), and four tile-cache nets ran 55 to 135 um
# from a buffer to their loads. Such a net gets a repeater of the driver's
# cell: in the middle of the loads' box where there are several, half-way to
# the load where there is one.
proc eco_repeat_far_nets {report_file min_outside_um} {
  set block [ord::get_db_block]
  set stream [open $report_file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $stream
  set nets {}
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 257 "slew violator $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  set added 0
  dict for {name net} $nets {
    set driver [eco_driver $net]
    if {$driver eq "" || ![is_buffer [get_cells -of_objects $driver]]} {
      utl::info FLW 258 "$name over the slew limit, driver [get_full_name $driver] is no buffer"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set loads {}
    set xs {}
    set ys {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $load]
      lappend loads $iterm
      lassign [eco_centre [$iterm getInst]] lx ly
      lappend xs $lx
      lappend ys $ly
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lassign [eco_centre $inst] x y
    set outside [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end]) +
      max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
    if {[eco_um $outside] < $min_outside_um} {
      utl::info FLW 261 [format "%s over the slew limit, driver %s %.1f um outside its loads' box, no repeater" \
        $name [$inst getName] [eco_um $outside]]
      continue
    }
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    if {[llength $loads] == 1} {
      set cx [expr {($cx + $x) / 2}]
      set cy [expr {($cy + $y) / 2}]
    }
    set master [$inst getMaster]
    set repeater [odb::dbInst_create $block $master eco_slew_$added]
    $repeater setLocation [expr {$cx - [$master getWidth] / 2}] $cy
    $repeater setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block eco_slew_net_$added]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$repeater findITerm A] connect [sta::sta_to_db_net $net]
    [$repeater findITerm Y] connect $new_net
    utl::info FLW 259 [format "eco_slew_%d (%s) repeats %s for its %d loads, %.1f um outside their box" \
      $added [$master getName] $name [llength $loads] [eco_um $outside]]
    incr added
  }
  utl::info FLW 260 "$added repeaters on [dict size $nets] nets over the slew limit"
}

# Sinks of a late leaf: the spare flops of the core's south-west corner hung
# on a leaf 90 ps after the mean of the leaves of their clock, 70 um from its
# parent, while a leaf at the mean stood 19 um away; one of them is a port
# register (the head of a scan chain) and broke the port skew limit (third
# pass). Each sink of a leaf later than the mean of its clock's leaves by
# more than late_ps moves to the nearest leaf of the same clock within
# distance_um that lies within half of that from the mean, four at most to
# each.
proc eco_rehome_late_sinks {late_ps distance_um} {
  set block [ord::get_db_block]
  set leaves {}
  foreach cell [get_cells -quiet clkbuf_leaf_*] {
    if {![regexp {^clkbuf_leaf_\d+_(.*)$} [get_full_name $cell] -> clock]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set arrival [get_property $output arrival_max_rise]
    if {![eco_number $arrival]} {
      continue
    }
    lassign [eco_centre [sta::sta_to_db_inst $cell]] x y
    dict lappend leaves $clock [list $cell $arrival $x $y]
  }
  # a leaf takes at most four sinks from others
  set moved 0
  set received {}
  dict for {clock records} $leaves {
    set sum 0.0
    foreach record $records {
      set sum [expr {$sum + [lindex $record 1]}]
    }
    set mean [expr {$sum / [llength $records]}]
    foreach record $records {
      lassign $record cell arrival
      if {$arrival <= $mean + $late_ps} {
        continue
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      foreach sink [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $sink]
        lassign [eco_centre [$iterm getInst]] sx sy
        set best {}
        set best_distance {}
        foreach other $records {
          lassign $other other_cell other_arrival ox oy
          if {abs($other_arrival - $mean) > $late_ps / 2.0 ||
              ([dict exists $received $other_cell] && [dict get $received $other_cell] >= 4)} {
            continue
          }
          set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
          if {[eco_um $distance] <= $distance_um && ($best_distance eq {} || $distance < $best_distance)} {
            set best $other_cell
            set best_distance $distance
          }
        }
        if {$best eq {}} {
          continue
        }
        dict incr received $best
        set target [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $best -filter "direction==output"]]]
        $iterm disconnect
        $iterm connect $target
        utl::info FLW 269 [format "%s moved from %s (%.1f ps after the mean of %s) to %s, %.1f um away" \
          [get_full_name $sink] [get_full_name $cell] [expr {$arrival - $mean}] $clock \
          [get_full_name $best] [eco_um $best_distance]]
        incr moved
      }
    }
  }
  # a leaf left with no sink goes, with its net
  set removed 0
  dict for {clock records} $leaves {
    foreach record $records {
      set inst [sta::sta_to_db_inst [lindex $record 0]]
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        utl::info FLW 271 "[$inst getName] lost all its sinks and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  utl::info FLW 270 "$moved sinks of late leaves moved, $removed leaves removed"
}

# the clock gate above a clock net, or its port: sinks move only between
# leaves of one branch, so that a gated register stays under its gate
proc eco_branch_of {net} {
  for {set seen 0} {$seen < 64} {incr seen} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return [get_full_name $net]
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return ""
}

# Dummy loads of the tree builder on a net whose register clock pins are
# over the slew limit: on build m5 clkload216, on the tile cache's bank_clk
# leaf, left two bank_word registers 17 to 20 um from the leaf at 61.0 ps.
# The load is taken out; the clock step that follows mends the arrival.
proc eco_drop_dummy_loads {slew_ps} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)clkload[0-9]+$} [$inst getName]]} {
      continue
    }
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {}} {
      continue
    }
    if {[eco_changed $input]} {
      utl::info FLW 326 "dummy load [$inst getName] on [$input getName], changed in this session, not read"
      continue
    }
    set worst 0.0
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {[get_property $pin is_register_clock] && [eco_number $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $slew_ps} {
      utl::info FLW 321 [format "dummy load %s taken off %s, whose register clock pins reach %.1f ps of slew" \
        [$inst getName] [$input getName] $worst]
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  utl::info FLW 322 "$dropped dummy loads taken off nets over $slew_ps ps of clock pin slew"
}

# Far sinks of a leaf: on build m4 one tree leaf drove 13 registers, four of
# them about 40 um away, and those saw up to 119.9 ps of clock slew on the
# extracted wires, against 60 ps in the specification. A register clock pin
# over slew_ps that stands more than far_um from its driver moves to the
# nearest leaf of the same branch within near_um whose output arrives within
# window_ps of its own driver's, four at most to each.
proc eco_rehome_far_sinks {slew_ps far_um near_um window_ps} {
  set leaves {}
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    if {[eco_changed [sta::sta_to_db_net $net]] || [eco_changed [[[sta::sta_to_db_inst $cell] findITerm A] getNet]]} {
      incr skipped
      continue
    }
    # a leaf drives registers only: a macro's stage buffer is no leaf
    set registers 0
    set macro 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set macro 1
      } elseif {[get_property $pin is_register_clock] && ![string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
        incr registers
      }
    }
    if {$registers == 0 || $macro} {
      continue
    }
    set arrival [get_property $output arrival_max_rise]
    if {![eco_number $arrival]} {
      continue
    }
    lassign [eco_centre [sta::sta_to_db_inst $cell]] x y
    lappend leaves [list $cell $arrival $x $y [eco_branch_of $net]]
  }
  set moved 0
  set left 0
  set received {}
  foreach record $leaves {
    lassign $record cell arrival x y branch
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    if {[eco_changed [sta::sta_to_db_net $net]]} {
      incr skipped
      continue
    }
    foreach sink [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {![get_property $sink is_register_clock]} {
        continue
      }
      set slew [get_property $sink slew_max]
      set iterm [sta::sta_to_db_pin $sink]
      lassign [eco_centre [$iterm getInst]] sx sy
      set distance [eco_um [expr {abs($x - $sx) + abs($y - $sy)}]]
      if {![eco_number $slew] || $slew <= $slew_ps || $distance <= $far_um} {
        continue
      }
      set best {}
      set best_distance {}
      foreach other $leaves {
        lassign $other other_cell other_arrival ox oy other_branch
        if {$other_cell eq $cell || $other_branch ne $branch || abs($other_arrival - $arrival) > $window_ps ||
            ([dict exists $received $other_cell] && [dict get $received $other_cell] >= 4)} {
          continue
        }
        set here [eco_um [expr {abs($ox - $sx) + abs($oy - $sy)}]]
        if {$here <= $near_um && ($best_distance eq {} || $here < $best_distance)} {
          set best $other_cell
          set best_distance $here
        }
      }
      if {$best eq {}} {
        utl::info FLW 273 [format "%s at %.1f ps of slew, %.1f um from %s, has no leaf of its branch within %.1f um" \
          [get_full_name $sink] $slew $distance [get_full_name $cell] $near_um]
        incr left
        continue
      }
      dict incr received $best
      set target [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $best -filter "direction==output"]]]
      $iterm disconnect
      $iterm connect $target
      utl::info FLW 272 [format "%s at %.1f ps of slew moved from %s, %.1f um away, to %s, %.1f um away" \
        [get_full_name $sink] $slew [get_full_name $cell] $distance [get_full_name $best] $best_distance]
      incr moved
    }
  }
  utl::info FLW 274 "$moved far sinks moved to a nearer leaf, $left left where they were, $skipped leaves on nets changed in this session not read"
}
