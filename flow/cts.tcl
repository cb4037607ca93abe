source [file join [file dirname [info script]] setup.tcl]

load_stage 4_1_cts_gates.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_repair_constraints
set_wire_rc -clock -layer M5

set held_pins {}
set root_nets {}
foreach port {clk axil_clk} {
  lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach port {clk axil_clk} root_net $root_nets {
      if {[$net getName] eq $root_net} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lappend held_pins [list $pin $port]
        disconnect_pin [get_nets $root_net] $pin
      }
    }
  }
}
utl::info FLW 150 "[llength $held_pins] gate and macro clock pins held off the register trees"
# Dummy loads crash the builder here (a segmentation fault in placeDummyCell).
clock_tree_synthesis {*}$clock_tree_args -dont_use_dummy_load -clk_nets [join $root_nets " "]

set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement

source $flow_dir/clock_balance.tcl

# timing repair against the built tree, with the constraints read again
read_repair_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 15
# No optimize_mirroring here: on identical input it mirrored one to three
# different cells in each of four runs, which moved pins and gave every
# later stage another database; without it the stage repeats exactly (two
# runs, identical databases; record The base signed off on the rebuilt
# database).
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/4_cts.odb
