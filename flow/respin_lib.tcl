proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# where a net's driver sits, a cell or a port
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [$iterm getInst]]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    utl::error FLW 200 "net [$net getName] has no driver"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_tie_net {net} {
  set driver [driver_inst $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}]
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, or an empty string.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne ""} {
      return [$bterm getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$driver findITerm $pin] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Free spares by kind: every signal input on a tie net, every output open,
# a flop's data input tied.
proc free_spares {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]]} {
          set free 0
        }
      } elseif {$pin ni {SI SE CLK} && ($net eq "NULL" || ![is_tie_net $net])} {
        set free 0
      }
    }
    if {$free} {
      regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} kind
      dict lappend spares $kind $inst
    }
  }
  return $spares
}

# Moves an iterm to a net. Dont-touch flags of the cell and of both nets are
# lifted for the move and set again after it.
proc move_iterm {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend flags $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  foreach object $flags {
    $object setDoNotTouch 1
  }
}

# A net by a name as the netlist reader or the router's report gives it,
# both of which drop the escapes of bus-like names.
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  return $net
}

# the net of a function in one polarity whose driver is nearest a point
proc function_net {label polarity point} {
  global functions block
  if {![dict exists $functions $label]} {
    return ""
  }
  set best ""
  foreach name [lindex [dict get $functions $label] [expr {$polarity ? 0 : 1}]] {
    set net [find_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 203 "no net $name in the database"
    }
    set cost [distance [driver_point $net] $point]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc has_function {label polarity} {
  global functions
  return [expr {[dict exists $functions $label] &&
    [llength [lindex [dict get $functions $label] [expr {$polarity ? 0 : 1}]]] > 0}]
}

proc unit_prefix {net} {
  set name [$net getName]
  if {[string first / $name] < 0} {
    return ""
  }
  return [string range $name 0 [string last / $name]]
}

# A spare is taken by cost, which is the longest way from a critical input
# through the cell to the sink, plus a tenth of the way from all inputs, so
# that the cell lies on the way and near its inputs. Without critical inputs
# it is the way from all inputs and to the sink.
proc spare_cost {point critical others sink} {
  if {[llength $critical] > 0} {
    set longest 0
    foreach source $critical {
      set longest [expr {max($longest, [distance $source $point] + [distance $point $sink])}]
    }
    set near 0
    foreach source [concat $critical $others] {
      set near [expr {$near + [distance $source $point]}]
    }
    return [expr {$longest + 0.1 * $near}]
  }
  set total [distance $point $sink]
  foreach source $others {
    set total [expr {$total + [distance $source $point]}]
  }
  return $total
}

proc take_spare {kind cost} {
  global spares
  if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
    utl::error FLW 204 "no free spare $kind left"
  }
  set best ""
  foreach inst [dict get $spares $kind] {
    set value [apply $cost [centre_of $inst]]
    if {$best eq "" || $value < $best_value} {
      set best $inst
      set best_value $value
    }
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  return $best
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 205 "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# one spare gate wired to its inputs, with a new net on its output
proc add_gate {change kind output sink inputs {critical {}}} {
  global changes
  set critical_points {}
  set other_points {}
  foreach {pin net} $inputs {
    if {$net in $critical} {
      lappend critical_points [driver_point $net]
    } else {
      lappend other_points [driver_point $net]
    }
  }
  set inst [take_spare $kind [list point "spare_cost \$point [list $critical_points $other_points $sink]"]]
  foreach {pin net} $inputs {
    move_iterm [$inst findITerm $pin] $net
  }
  set net [new_net $output]
  move_iterm [$inst findITerm Y] $net
  dict lappend changes $change [list [$inst getName] $kind $output]
  return $net
}

# a function in one polarity, through a spare inverter where the netlist
# has only the other
proc literal {change label polarity sink} {
  set net [function_net $label $polarity $sink]
  if {$net ne ""} {
    return $net
  }
  set other [function_net $label [expr {!$polarity}] $sink]
  if {$other eq ""} {
    utl::error FLW 206 "no net computes '$label'"
  }
  regsub -all {[^a-z0-9]+} [string tolower $label] _ name
  set name [unit_prefix $other][string trim $name _][expr {$polarity ? "" : "_n"}]
  return [add_gate $change INVx2 $name $sink [list A $other] [list $other]]
}

# the NAND of two functions, as an OR where both exist only inverted
proc nand_of {change first second name sink} {
  if {[has_function $first 0] && [has_function $second 0] &&
      !([has_function $first 1] && [has_function $second 1])} {
    set a [function_net $first 0 $sink]
    set b [function_net $second 0 $sink]
    return [add_gate $change OR2x2 $name $sink [list A $a B $b]]
  }
  set a [literal $change $first 1 $sink]
  set b [literal $change $second 1 $sink]
  return [add_gate $change NAND2x1 $name $sink [list A $a B $b]]
}

# a port's net behind its input buffer, or the port's own
proc port_copy {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The router's checker around a set of nets, in tiles of 20 um with a margin
# of 1 um, since a check finds false markers at its box's edges and a large
# box took 26 GB. Returns the markers between one of the nets and another
# net, each as a rule and the nets that it names. A marker on one net alone
# is left out: the router sees those while it routes, and the check gave
# four on a tie net of the base that sign-off does not find.
proc routed_markers {names report} {
  global block dbu
  set tile [expr {20 * $dbu}]
  set margin $dbu
  set tiles {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - 2 * $dbu}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - 2 * $dbu}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + 2 * $dbu}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + 2 * $dbu}]
    for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
      for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
        dict set tiles $x,$y 1
      }
    }
  }
  set markers {}
  set index 0
  set lines {}
  foreach key [dict keys $tiles] {
    lassign [split $key ,] x y
    set box [list [expr {$x * $tile - $margin}] [expr {$y * $tile - $margin}] \
      [expr {($x + 1) * $tile + $margin}] [expr {($y + 1) * $tile + $margin}]]
    set file [file rootname $report]_tile.rpt
    file delete $file
    drt::check_drc -box $box -output_file $file -marker_name respin_[incr index]
    if {![file exists $file]} {
      continue
    }
    set tile_stream [open $file]
    set text [read $tile_stream]
    close $tile_stream
    foreach {match rule sources x_low y_low x_high y_high layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
      set centre_x [expr {($x_low + $x_high) / 2 * $dbu}]
      set centre_y [expr {($y_low + $y_high) / 2 * $dbu}]
      if {$centre_x < $x * $tile || $centre_x >= ($x + 1) * $tile ||
          $centre_y < $y * $tile || $centre_y >= ($y + 1) * $tile} {
        continue
      }
      set nets {}
      set ours 0
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [find_net [string range $source 4 end]]
          if {$net ne "NULL"} {
            lappend nets $net
            set ours [expr {$ours || [$net getName] in $names}]
          }
        }
      }
      if {$ours && [llength [lsort -unique $nets]] > 1} {
        lappend markers [list "$rule $layer" $nets]
        lappend lines "$rule on $layer at $x_low $y_low $x_high $y_high: [lmap net $nets {$net getName}]"
      }
    }
  }
  set summary "[llength $markers] markers around [llength $names] routed nets in [dict size $tiles] tiles"
  set stream [open $report w]
  puts $stream [join [concat [list $summary] $lines] \n]
  close $stream
  utl::info FLW 216 $summary
  return $markers
}
