source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_verilog $build_dir/1_synth.v
link_design kafue_corr
source $flow_dir/scan_replace.tcl
read_sdc $func_sdc
setup_optimisation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The respin tie cells stay as they are: no repair may buffer or move their
# outputs. A dont_touch instance would also miss its supply connections.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}

# The outline is fixed: core 318.384 x 146.88 um inside 2.16 um margins, die
# 322.704 x 151.2 um (specification, Floorplan). It was set at RTL freeze at
# 48% of the cells and macros, 2.2 times as wide as high, with height and
# width on the 2.16 um and 0.432 um grid on which rows, sites and the M4 and
# M5 tracks meet. It is stated as numbers so that a new synthesis can't move
# it; the utilisation that it gives is reported.
set margin 2.16
set core_width 318.384
set core_height 146.88
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 110 [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# macros
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed {name x y orientation} {
  global margin
  place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
    -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Every macro has its pins on the west edge of its R0 outline, so MY turns
# them east. Pairs face each other across a channel.
set tile_width 16.72
set tile_height 84.0
set tile_channel 10.08
set tile_start 15.456
set pair_width [expr {2 * $tile_width + $tile_channel}]
set index 0
foreach name [macros_of fakeram_256x128] {
  set pair [expr {$index / 2}]
  set x [expr {$tile_start + $pair * $pair_width}]
  if {$index % 2 == 0} {
    place_fixed $name $x 0 MY
  } else {
    place_fixed $name [expr {$x + $tile_width + $tile_channel}] 0 R0
  }
  incr index
}
set tile_end [expr {$tile_start + 4 * $pair_width}]

# line buffer, two columns of four from the south edge
set line_width 8.36
set line_height 33.6
set line_channel 12.096
set line_start [expr {$tile_end + 12.096}]
set index 0
foreach name [macros_of fakeregfile_128x64] {
  set y [expr {($index % 4) * $line_height}]
  if {$index < 4} {
    place_fixed $name $line_start $y MY
  } else {
    place_fixed $name [expr {$line_start + $line_width + $line_channel}] $y R0
  }
  incr index
}
set line_end [expr {$line_start + 2 * $line_width + $line_channel}]

# delay line against the north edge, east of the line buffer
set delay_x [expr {$line_end + 24.192}]
foreach name [macros_of fakeram_256x64] {
  place_fixed $name $delay_x [expr {$core_height - 42.0}] R0
}

# coarse flow rows against the west edge, just north of the tile cache
foreach name [macros_of fakeregfile_64x64] {
  place_fixed $name 0 [expr {$tile_height + 2.16}] MY
}

# Halos go into the database, as set_macro_halo keeps them in the macro
# placer only. The rows are cut by the same margin.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# The global placer keeps logic out of the pin channels, which leaves them
# to the wires and to the buffers that repair and hold fixing put at the
# macro pins. A partial blockage would not serve, as the detailed placer
# treats it as a full one.
set index 0
foreach name [macros_of fakeram_256x128] {
  if {$index % 2 == 0} {
    set x [expr {$margin + $tile_start + ($index / 2) * $pair_width + $tile_width + $halo}]
    create_blockage -region [list $x $margin [expr {$x + $tile_channel - 2 * $halo}] \
      [expr {$margin + $tile_height}]] -soft
  }
  incr index
}
set x [expr {$margin + $line_start + $line_width + $halo}]
create_blockage -region [list $x $margin [expr {$x + $line_channel - 2 * $halo}] \
  [expr {$margin + 4 * $line_height}]] -soft

# pins
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# Spreads pins evenly over one stretch of an edge, in the order given, each
# on a routing track and inside the die. The stretch is in core coordinates.
proc on_track {position} {
  return [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
}

proc place_edge_pins {names edge from to} {
  global margin die_width die_height
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$margin + $from + $step / 2}]
  foreach name $names {
    set track [on_track $position]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0.12 $track] -pin_size {0.24 0.024}
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.12}] $track] -pin_size {0.24 0.024}
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_height - 0.12}]] -pin_size {0.024 0.24}
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $track 0.12] -pin_size {0.024 0.24}
      }
    }
    set position [expr {$position + $step}]
  }
}

set third [expr {$core_height / 3}]
place_edge_pins [ports_matching fm_*] west [expr {2 * $third}] $core_height
place_edge_pins [ports_matching cf_*] west $third [expr {2 * $third}]
place_edge_pins [ports_matching sm_*] west 0 $third
place_edge_pins [ports_matching cost_*] east [expr {$core_height / 4}] [expr {3 * $core_height / 4}]
place_edge_pins [ports_matching {s_axil_* irq}] north [expr {0.35 * $core_width}] [expr {0.65 * $core_width}]
# The core reset clears the stream ready registers on the west edge and the
# cost valid register on the east edge straight from the pin, within its
# 470 ps budget, so it goes first, nearest the west edge.
place_edge_pins [ports_matching {rst_n clk axil_clk axil_rst_n scan_en scan_in* scan_out*}] south \
  [expr {$line_end + 4.32}] [expr {$core_width - 4.32}]

# one tie cell for each constant input
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $build_dir/2_1_floorplan.odb
