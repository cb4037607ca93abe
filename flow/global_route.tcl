source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 4_cts.odb
read_repair_constraints

# Signal routing M2 to M7, the clock from M4. M2 and M3 carry the pin
# access, and with the platform's flat 0.25 they were the busiest layers
# (28 and 29% against 17% on M4 and M5) and the first detailed-routing pass
# left 19,115 violations. Less of their capacity goes to the global route,
# and more of the upper layers'.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# repair against global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

# Timing against global-route parasitics. Setup at the clock tree's
# estimate was -15 ps, and -154 ps on the global route's wires, mostly on
# long buffered nets from the fill stream to the tile cache's macros, whose
# small repair buffers the estimate had not seen loaded. An incremental
# route around the detailed placer after this repair crashed OpenROAD
# (a segmentation fault in GlobalRouter::addDirtyNet), so the placer runs
# on its own and the whole design is routed again. Hold is repaired on
# placement parasitics: on global-route ones every changed net is routed
# again, which ran over 20 minutes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer"
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt -verbose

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
