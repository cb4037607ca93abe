set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram_256x128 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}
set func_sdc $project_dir/constraints/kafue_corr_func.sdc
set shift_sdc $project_dir/constraints/kafue_corr_shift.sdc
file mkdir $build_dir/reports

source $platform_dir/liberty_suppressions.tcl

# Both corners unless a report asks for one. The macros have a typical view
# only, which serves every corner.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$version.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# clock trees in LVT buffers, for the gates' trees and the registers'
set clock_tree_args {-root_buf BUFx12f_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_enable -no_insertion_delay}

# physical views, which every later database carries along
proc read_physical_views {} {
  global platform_dir macros
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc load_stage {odb} {
  global build_dir func_sdc
  read_db $build_dir/$odb
  read_sdc $func_sdc
  setup_optimisation
}

# Scan shift is held off by case analysis in the functional mode, which would
# hide the shift paths from hold repair. Repair frees the enable instead. Its
# own paths keep their hold check, as in the shift mode, which times them; the
# shift mode also times their setup at its 10 ns period, so repair leaves
# their setup out rather than hold them to the functional period.
proc read_repair_constraints {} {
  global func_sdc
  read_sdc $func_sdc
  setup_optimisation
  set_wire_rc -clock -layer M5
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc setup_optimisation {} {
  global platform_dir
  set_dont_use $::env(DONT_USE)
  source $platform_dir/setRC.tcl
  # the platform leaves the supply layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The rounding carry-ins are tied low in the A stepping, which leaves their
  # paths untimed. Every stage repairs as if the respin had moved them to a
  # tie-high, so that the B stepping meets timing on the same placement.
  global rounding_state
  if {[info exists rounding_state] && $rounding_state eq "low"} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R" && [string match */u_round_*/u_tie [$inst getName]]} {
      set_case_analysis 1 [get_pins [$inst getName]/L]
    }
  }
}
