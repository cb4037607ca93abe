# Routes the nets named in eco_nets and no other. The router rips up and
# moves whatever wires it may route, so every other net is held: its wire and
# guides are set aside, its shapes stand in as special wires, which both
# routers treat as fixed metal, and it gets the same wire back afterwards.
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
utl::info FLW 171 "[dict size $routed] nets to route"

# held nets as special wires
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    # The path iterator leaves out the router's patches, so they are read
    # from the encoding, relative to the point before them.
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign [$decoder getPoint] x y
        odb::dbSBox_create $swire [$decoder getLayer] \
          [expr {$x + [$wire getData $index]}] \
          [expr {$y + [$wire getData [expr {$index + 1}]]}] \
          [expr {$x + [$wire getData [expr {$index + 2}]]}] \
          [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
        incr held_shapes
      }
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
  lappend held $net $wire $guides
}
utl::info FLW 172 "[expr {[llength $held] / 3}] nets held with $held_shapes shapes"

# The database keeps the first route's pin access, and the router crashed
# writing it back beside a new cell (dbITerm::setAccessPoint). Every cell's
# access is therefore found again.
set masters {}
set access_indices 0
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  set access_indices [expr {max($access_indices, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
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

# the routing stage's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# The held wires fill whole gcells, so the global route may end congested;
# its guides only steer the detailed router.
global_route -allow_congestion
set drc_report $build_dir/reports/${eco_stage}_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# held nets back to their own wires
foreach {net wire guides} $held {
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

# every routed net needs a wire, and the router must end clean
set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 173 "[llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}
if {![file exists $drc_report]} {
  utl::error FLW 174 "the detailed router wrote no report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 175 "$violations routing violations left, see $drc_report"
}
utl::info FLW 176 "[dict size $routed] nets routed, no violations"
