source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
# DRT_FROM and DRT_STAGE: the repair on the routed database routes its
# result again in full from 5_eco_grt.odb to 5_eco.odb
set drt_from 5_1_grt
set drt_stage 5_route
set unfilled 5_2_route_unfilled
if {[info exists ::env(DRT_FROM)]} {
  set drt_from $::env(DRT_FROM)
  set drt_stage $::env(DRT_STAGE)
  set unfilled ${drt_stage}_unfilled
}
load_stage $drt_from.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/${drt_stage}_drc.rpt \
  -droute_end_iter 64 -verbose 1

# antenna repair, each round with a routing pass of its own
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/${drt_stage}_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/reports/${drt_stage}_antennas.rpt

# the routed database before fill, so that a failure after it costs no route
write_db $build_dir/$unfilled.odb

# Fillers go in last, so that no repair has to move them. Decap cells added
# after routing can break spacing to the wires, so there are none.
# Each threshold voltage has its own implant layer, and a gap is filled
# with the flavour of its neighbours (DPL-0050 with only one).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/$drt_stage.odb
