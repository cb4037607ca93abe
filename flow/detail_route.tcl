source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# antenna repair, each round with a routing pass of its own
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt

# the routed database before fill, so that a failure after it costs no route
write_db $build_dir/5_2_route_unfilled.odb

# Fillers go in last, so that no repair has to move them. Decap cells added
# after routing can break spacing to the wires, so there are none.
# Each threshold voltage has its own implant layer, and a gap is filled
# with the flavour of its neighbours (DPL-0050 with only one).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
