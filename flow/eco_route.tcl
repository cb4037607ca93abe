# Routes the nets named in eco_nets and no other. The router rips up and
# moves whatever wires it may route, so every other net is held: its wire and
# guides are set aside, its shapes stand in as special wires, which both
# routers treat as fixed metal, and it gets the same wire back afterwards.
# A held net with metal on M1 or M2 within 0.2 um of a pin of the cells
# named in eco_cells (new, moved, resized or rewired ones) is routed as
# well: held wires there left the router with two shorts on M2 against the
# nets of new hold buffers. Every net routed ends up in the dict routed.
set block [ord::get_db_block]
if {![info exists eco_stage]} {
  set eco_stage 5_eco
}

set routed {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 170 "$name is no signal net of the block"
  }
  dict set routed $name $net
}

# keep-out boxes around those pins, in bins of 2 um
set bin_size 2000
set near_pins {}
if {![info exists eco_cells]} {
  set eco_cells {}
}
set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set box [$iterm getBBox]
    set keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $keep_out x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        dict lappend near_pins $bx,$by $keep_out
      }
    }
  }
}
set tech [ord::get_db_tech]
set pin_layers [list [$tech findLayer M1] [$tech findLayer M2]]

proc crowds_pins {x0 y0 x1 y1} {
  global near_pins bin_size
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $near_pins $bx,$by]} {
        continue
      }
      foreach keep_out [dict get $near_pins $bx,$by] {
        lassign $keep_out a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# the routing stage's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

# held nets as special wires
set held {}
set held_shapes 0
set crowding {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set crowds 0
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {!$crowds && [$path_itr getNextPath $path]} {
      while {!$crowds && [$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
          odb::dbSBox_create $swire $layer \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        if {$layer in $pin_layers && [dict size $near_pins] > 0} {
          set crowds [crowds_pins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        incr held_shapes
      }
    }
    # The path iterator leaves out the router's patches, so they are read
    # from the encoding, relative to the point before them.
    $decoder begin $wire
    while {!$crowds && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign [$decoder getPoint] x y
        set patch [list [expr {$x + [$wire getData $index]}] \
          [expr {$y + [$wire getData [expr {$index + 1}]]}] \
          [expr {$x + [$wire getData [expr {$index + 2}]]}] \
          [expr {$y + [$wire getData [expr {$index + 3}]]}]]
        odb::dbSBox_create $swire [$decoder getLayer] {*}$patch NONE
        if {[$decoder getLayer] in $pin_layers && [dict size $near_pins] > 0} {
          set crowds [crowds_pins {*}$patch]
        }
        incr held_shapes
      }
    }
    if {$crowds} {
      $net destroySWires
      odb::dbWire_destroy $wire
      dict set routed [$net getName] $net
      lappend crowding [$net getName]
      continue
    }
    $wire detach
  }

  # the detailed router reads guides of special nets too (DRT-0218)
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $guides]
}
utl::info FLW 171 "[dict size $held] nets held with $held_shapes shapes, [dict size $routed] to route"
if {[llength $crowding] > 0} {
  utl::info FLW 172 "[llength $crowding] of them near the pins of changed cells: [lrange $crowding 0 19]"
}

# The database keeps the first route's pin access, and the router crashed
# writing it back beside a new cell (dbITerm::setAccessPoint). Every cell's
# access is therefore found again.
set masters {}
set access_indices 0
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  set access_indices [expr {max($access_indices, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $access_indices} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# The held wires fill whole gcells, so the global route may end congested;
# its guides only steer the detailed router.
global_route -allow_congestion
set drc_report $build_dir/reports/${eco_stage}_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1

# held nets back to their own wires and guides
dict for {name record} $held {
  lassign $record net wire guides
  $net destroySWires
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
}

# The router must end clean. A second routing pass in the same session,
# with the held nets of the violations added, met DRT-0218 on a clock net,
# so such nets are named for eco_nets and the stage stops.
if {![file exists $drc_report]} {
  utl::error FLW 174 "the detailed router wrote no report"
}
set stream [open $drc_report]
set report [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations > 0} {
  # the report escapes some characters of a name that the database may not
  set plain_routed {}
  foreach name [dict keys $routed] {
    dict set plain_routed [string map {\\ {}} $name] 1
  }
  set blocking {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    foreach source [regexp -all -inline {\S+} $sources] {
      set name [string map {\\ {}} [string range $source 4 end]]
      if {[string match net:* $source] && ![dict exists $plain_routed $name]} {
        dict set blocking $name 1
      }
    }
  }
  utl::error FLW 175 "$violations routing violations left, see $drc_report; held nets in them: [dict keys $blocking]"
}

# every routed net needs a wire
set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 173 "[llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}
utl::info FLW 176 "[dict size $routed] nets routed, no violations"
