if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir build/kafue_corr
}
set floorplan_odb $build_dir/2_floorplan.odb
set placed_odb $build_dir/3_place.odb
set failures 0

proc report {passed name detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

# A check that stops on an error fails with the error as its detail.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 $name "cannot be read: $message"
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "failed checks: $failures"
    exit 1
  }
  puts "all checks passed"
  exit 0
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

foreach odb [list $floorplan_odb $placed_odb] {
  if {![file readable $odb]} {
    report 0 database "$odb is missing"
    finish
  }
}
if {[catch {read_db $placed_odb} message]} {
  report 0 database "$placed_odb: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
check utilisation {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set percent [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
  report [expr {$percent >= 45.0 && $percent <= 51.0}] utilisation \
    [format "%.1f%% of the core at the floorplan, cells, taps and macros (45 to 51)" $percent]
}

check aspect_ratio {
  foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    report [expr {$ratio >= 2.1 && $ratio <= 2.3}] "aspect_ratio $name" \
      [format "%.3f x %.3f um, %.2f wide per high (2.1 to 2.3)" [microns [$box dx]] [microns [$box dy]] $ratio]
  }
}

# macros
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

check halos {
  set missing {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
      set covered 0
      set box [$inst getBBox]
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] < [$box xMin] && [$area yMin] < [$box yMin]
            && [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend missing [$inst getName]
      }
    }
  }
  report [expr {$count == 18 && [llength $missing] == 0}] halos \
    "$count macros, without halo or blockage: [expr {[llength $missing] ? $missing : {none}}]"
}

check tile_cache {
  set tiles [macros_of fakeram_256x128]
  set problems {}
  if {[llength $tiles] != 8} {
    lappend problems "[llength $tiles] macros"
  }
  foreach {west east} $tiles {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend problems "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
    }
    if {[$east_box xMin] <= [$west_box xMax]} {
      lappend problems "no channel between [$west getName] and [$east getName]"
    }
    foreach box [list $west_box $east_box] {
      if {[$box yMin] != [$core yMin]} {
        lappend problems "macro at y [microns [$box yMin]] off the south edge"
      }
    }
  }
  set start [microns [expr {[[[lindex $tiles 0] getBBox] xMin] - [$core xMin]}]]
  if {$start < 14.0 || $start > 17.0} {
    lappend problems "row starts at x $start um"
  }
  report [expr {[llength $problems] == 0}] tile_cache \
    [expr {[llength $problems] ? [join $problems "; "] : "8 macros flush south from x $start um, 4 pairs MY and R0 facing a channel"}]
}

check line_buffer {
  set lines [macros_of fakeregfile_128x64]
  set problems {}
  set columns [lsort -integer -unique [lmap inst $lines {[$inst getBBox] xMin}]]
  if {[llength $lines] != 8 || [llength $columns] != 2} {
    lappend problems "[llength $lines] macros in [llength $columns] columns"
  } else {
    foreach inst $lines {
      set x [[$inst getBBox] xMin]
      set planned [expr {$x == [lindex $columns 0] ? "MY" : "R0"}]
      if {[$inst getOrient] ne $planned} {
        lappend problems "[$inst getName] [$inst getOrient] for $planned"
      }
    }
    set west_edge [microns [expr {[lindex $columns 0] - [$core xMin]}]]
    set east_edge [microns [expr {[[[lindex $lines end] getBBox] xMax] - [$core xMin]}]]
    if {$west_edge < 185.0 || $east_edge > 245.0} {
      lappend problems "columns span x $west_edge to $east_edge um"
    }
  }
  report [expr {[llength $problems] == 0}] line_buffer \
    [expr {[llength $problems] ? [join $problems "; "] : "two columns of four, MY and R0 facing a channel, x $west_edge to $east_edge um"}]
}

check delay_line {
  set inst [lindex [macros_of fakeram_256x64] 0]
  set box [$inst getBBox]
  report [expr {[$box yMax] == [$core yMax] && [$box xMin] > ([$core xMin] + [$core xMax]) / 2
                && [$inst getOrient] eq "R0"}] delay_line \
    "[$inst getOrient] at x [microns [expr {[$box xMin] - [$core xMin]}]] um, [microns [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
}

check coarse_flow {
  set inst [lindex [macros_of fakeregfile_64x64] 0]
  set box [$inst getBBox]
  set tile_top [[[lindex [macros_of fakeram_256x128] 0] getBBox] yMax]
  report [expr {[$box xMin] == [$core xMin] && [$box yMin] > $tile_top && [$inst getOrient] eq "MY"}] coarse_flow \
    "[$inst getOrient] at x [microns [expr {[$box xMin] - [$core xMin]}]] um, [microns [expr {[$box yMin] - $tile_top}]] um above the tile cache"
}

# pins
check pins {
  set tile_end [[[lindex [macros_of fakeram_256x128] end] getBBox] xMax]
  set third [expr {[$core dy] / 3}]
  set plan [list \
    {fm_*} west [expr {[$core yMin] + 2 * $third}] [$die yMax] \
    {cf_*} west [expr {[$core yMin] + $third}] [expr {[$core yMin] + 2 * $third}] \
    {sm_*} west [$die yMin] [expr {[$core yMin] + $third}] \
    {cost_*} east [$die yMin] [$die yMax] \
    {s_axil_* irq} north [expr {[$die xMin] + [$die dx] / 4}] [expr {[$die xMax] - [$die dx] / 4}] \
    {clk axil_clk rst_n axil_rst_n scan_*} south $tile_end [$die xMax]]
  set misplaced {}
  set placed 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge ""
    foreach {patterns planned from to} $plan {
      foreach pattern $patterns {
        if {$edge eq "" && [string match $pattern $name]} {
          set edge $planned
          set low $from
          set high $to
        }
      }
    }
    set pins [$bterm getBPins]
    if {$edge eq "" || [llength $pins] != 1} {
      lappend misplaced $name
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $low && [$box yMax] <= $high}]}
      east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $low && [$box yMax] <= $high}]}
      north {set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $low && [$box xMax] <= $high}]}
      south {set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $low && [$box xMax] <= $high}]}
    }
    if {$ok} {
      incr placed
    } else {
      lappend misplaced $name
    }
  }
  report [expr {[llength $misplaced] == 0}] pins \
    "$placed on their planned edge, elsewhere: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {none}}]"
}

# routing layers
check routing_layers {
  set tech [[ord::get_db] getTech]
  set top [$block getMaxRoutingLayer]
  set bottom [$block getMinRoutingLayer]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  report [expr {$top == 7 && $bottom >= 1 && [llength $high] == 0}] routing_layers \
    "signals on [[$tech findRoutingLayer $bottom] getName] to [[$tech findRoutingLayer $top] getName] (M1 to M7), pins above M7: [expr {[llength $high] ? $high : {none}}]"
}

# scan chains
proc transparent {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and scan output ports behind a net, through buffers and inverters
proc scan_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[transparent $inst]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set source ""
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
        break
      }
    }
    if {$source eq "" || !([transparent $inst] || [string match ICG* [[$inst getMaster] getName]])} {
      return ""
    }
    set net $source
  }
  return ""
}

check scan_chains {
  set problems {}
  set lengths {}
  set traced 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set sinks [scan_sinks [$port getNet]]
    set length 0
    set clocks {}
    set done 0
    while {!$done} {
      if {[llength $sinks] != 1} {
        lappend problems "chain $chain splits or ends after $length flops"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends on [$sink getName]"
        }
        set done 1
        continue
      }
      set flop [$sink getInst]
      incr length
      if {$length > 100000} {
        lappend problems "chain $chain loops"
        break
      }
      lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
      set sinks [scan_sinks [[$flop findITerm QN] getNet]]
    }
    set clocks [lsort -unique $clocks]
    set planned [expr {$chain < 15 ? "clk" : "axil_clk"}]
    if {$clocks ne $planned} {
      lappend problems "chain $chain on [expr {[llength $clocks] ? $clocks : {no clock}}] for $planned"
    }
    lappend lengths $length
    incr traced $length
  }

  set scan_flops 0
  set other_flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
      lappend other_flops [$inst getName]
    }
  }
  if {$traced != $scan_flops} {
    lappend problems "$traced of $scan_flops scan flops in the chains"
  }
  if {[llength $other_flops]} {
    lappend problems "[llength $other_flops] flops without scan"
  }
  set clk_lengths [lrange $lengths 0 14]
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  if {$shortest == 0 || $longest > 1.1 * $shortest} {
    lappend problems "clk chains from $shortest to $longest flops"
  }
  report [expr {[llength $problems] == 0}] scan_chains \
    [expr {[llength $problems] ? [join $problems "; "] : "16 chains, clk $shortest to $longest flops, axil_clk [lindex $lengths 15]"}]
}

finish
