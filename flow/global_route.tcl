source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 4_cts.odb
read_repair_constraints

# Signal routing M2 to M7, the clock from M4. M2 and M3 carry the pin
# access, and with the platform's flat 0.25 they were the busiest layers
# (28 and 29% against 17% on M4 and M5) and the first detailed-routing pass
# left 19,115 violations. Less of their capacity goes to the global route,
# and more of the upper layers'. Clocks on M5 to M7 alone, to pass over the
# tile-cache macros where M4 must go round them, made the first trim round
# find branches up to 184 ps off, against 67 ps from M4.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# Taps and gates trimmed to one arrival on global-route wires, where the
# tree stage had only a wire estimate. The pads go in inside an incremental
# route, with slew and capacitance repaired on placement parasitics, since
# new nets have no global route yet. Two more rounds follow, each on the
# wires of the one before.
estimate_parasitics -global_routing
source $flow_dir/clock_trim.tcl
global_route -start_incremental
trim_round
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
foreach round {2 3} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  trim_round
  estimate_parasitics -placement
  detailed_placement
  global_route -end_incremental
}

# Slew, then timing against global-route parasitics, setup first. The
# repair of round 1 saw placement parasitics only, and a select net of the
# fill stream's input registers (117 loads on one BUFx24, in the west column
# beside the tile cache) came out at up to 394 ps after routing, against 320. An incremental
# route around the detailed placer after timing repair crashed OpenROAD
# (a segmentation fault in GlobalRouter::addDirtyNet), so the placer runs
# on its own and the whole design is routed again.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer" -skip_gate_cloning
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt -verbose

# That route moves the clock nets too, so two more trim rounds follow on
# its wires, each in an incremental route as above.
foreach round {4 5} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  trim_round
  estimate_parasitics -placement
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
trim_round 0

# antennas, with diodes where a jumper can't serve; the repair places its
# diodes and routes their nets itself
repair_antennas -iterations 5
check_antennas
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/5_1_grt.odb
