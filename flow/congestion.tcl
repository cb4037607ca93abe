# global route of the placed database, for the congestion map and overflow
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_place.odb
read_sdc $func_sdc
setup_optimisation

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/reports/3_place_congestion.rpt -allow_congestion -verbose

write_guides $build_dir/3_place.guide
