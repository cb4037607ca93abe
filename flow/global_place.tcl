source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan.odb

global_placement -timing_driven -routability_driven -density 0.60

write_db $build_dir/3_1_place_gp.odb
