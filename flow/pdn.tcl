source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells, rails to the M9 pins
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays break the cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their supply pins are M4 bars across their width. Each register
# file draws about 7.5 mW on 8.4 um by 28 to 34 um, and through the core's
# M5 and M6 straps alone it dropped 47 mV (6.8%). Straps of their own on M5
# to M7, tied to the core's M8, spread that current (specification, Power
# grid).
foreach {grid cells m5_pitch m6_pitch m7_pitch} {
  regfiles {fakeregfile_128x64 fakeregfile_64x64} 2.16 2.7 4.32
  rams {fakeram_256x128 fakeram_256x64} 4.32 5.4 8.64
} {
  define_pdn_grid -name $grid -macro -cells $cells -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid $grid -layer M5 -width 0.312 -spacing 0.144 -pitch $m5_pitch -offset 0.54
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.5
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch -offset 0.8
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

write_db $build_dir/2_floorplan.odb
