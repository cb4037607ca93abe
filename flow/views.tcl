# One corner a session: with both loaded, the fast view would carry the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set rounding_state low
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $build_dir/6_final.odb

# The views come from the functional constraints without the driving cells,
# which write_timing_model would count into every arc from the clock port.
file mkdir $build_dir/views
set source [open $func_sdc]
set view_sdc $build_dir/views/kafue_corr_view.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc
read_spef $build_dir/6_final.spef
write_timing_model -library_name kafue_corr_$corner $build_dir/views/kafue_corr_$corner.lib
