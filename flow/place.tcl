source [file join [file dirname [info script]] setup.tcl]

load_stage 3_1_place_gp.odb

# spare cells, once they are planned
if {$::env(SPARE_CELLS_TCL) ne ""} {
  source $::env(SPARE_CELLS_TCL)
}

source $flow_dir/scan_stitch.tcl

# A buffer at every port. buffer_ports leaves out scan_en, which is under
# case analysis, so it gets its own.
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer

# electrical repair
estimate_parasitics -placement
repair_design

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/3_place.odb
