# Timing repair on the routed database, with extracted parasitics. Only the
# nets whose pins were added or moved lose their wires and are routed again.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_route.odb
read_repair_constraints
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# where every cell stands, and its master, before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# the global route's layers and adjustments, as in the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

remove_fillers
global_route -start_incremental
# slew first: the routed wires left 63 data pins of the tile cache over the
# 320 ps limit at the slow corner
repair_design
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin 5

# Only new and resized cells move: the rest are locked while the detailed
# placer runs, so that their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of new, moved and resized cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 160 "[dict size $touched] nets routed again"
# The incremental route from a loaded database reported congestion
# (GRT-0116) with 2,362 nets to route again; the detailed router settles
# what is left.
global_route -end_incremental -allow_congestion

detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/5_eco_antennas.rpt

# Each threshold voltage has its own implant layer, and a gap is filled
# with the flavour of its neighbours (DPL-0050 with only one).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/5_eco.odb
