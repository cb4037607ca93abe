source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_regions.tcl
source $flow_dir/clock_lib.tcl

load_stage 4_1_cts_gates.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_repair_constraints
set_wire_rc -clock -layer M5

set root_master BUFx24_ASAP7_75t_L
set top_master BUFx16f_ASAP7_75t_L
set macro_stage_master BUFx8_ASAP7_75t_L
set buffer_index 0

# a placed buffer on a source net, driving a new clock net
proc clock_buffer {prefix master source x y} {
  global block dbu buffer_index
  set name ${prefix}_$buffer_index
  incr buffer_index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# a pin's own shape, which for a macro lies on its edge
proc iterm_point {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# every sink held off its port's net
set held {}
foreach port {clk axil_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    dict lappend held $port $iterm
    $iterm disconnect
  }
}

# Top tree of clk: the pin's root buffer, then an H-tree over the core in
# two levels of buffered H shapes, from the centre to the middles of the
# quadrants and from there to the taps. A level drives an H of wire, so
# that each tap is three buffers from the pin.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

set pin_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
set net [clock_buffer clock_top $root_master [[$block findBTerm clk] getNet] $pin_x 1.0]
set centre [clock_buffer clock_top $root_master $net $core_x $core_y]
set quadrants {}
set taps {}
foreach sign_x {-1 1} {
  foreach sign_y {-1 1} {
    set x [expr {$core_x + $sign_x * $core_width / 4}]
    set y [expr {$core_y + $sign_y * $core_height / 4}]
    set quadrant [clock_buffer clock_top $top_master $centre $x $y]
    foreach tap_x {-1 1} {
      foreach tap_y {-1 1} {
        set leaf_x [expr {$x + $tap_x * $core_width / 8}]
        set leaf_y [expr {$y + $tap_y * $core_height / 8}]
        set gate_tap [clock_buffer clock_gate_tap $top_master $quadrant $leaf_x $leaf_y]
        lappend taps [list [clock_buffer clock_tap $top_master $quadrant $leaf_x $leaf_y] $gate_tap $leaf_x $leaf_y]
      }
    }
  }
}

# taps in the order of clock_leaves, each with its gate tap
set leaves [clock_leaves]
set tap_nets [lrepeat [llength $leaves] ""]
set parents [lrepeat [llength $leaves] ""]
foreach tap $taps {
  lassign $tap net quadrant x y
  set index [nearest_leaf $x $y $leaves]
  lset tap_nets $index $net
  lset parents $index $quadrant
}

# Registers go to the nearest tap. Gates and macro pins hang on the gate tap
# beside it, which the quadrant buffer drives like the tap: a gate and its
# own tree take about as long as a tap and its tree. A quadrant-wide gate
# tap driving a stage buffer at every gate made star nets of 31 to 43 loads
# whose stage inputs saw up to 317 ps of slew on extracted wires. A macro
# pin gets a BUFx8 stage, so that no pad drives its 25 fF. Gates and macros
# go on after the taps' trees are built, so that the tree builder sees
# registers only.
set stages {}
foreach iterm [dict get $held clk] {
  lassign [iterm_point $iterm] x y
  set index [nearest_leaf $x $y $leaves]
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]] || [$master isBlock]} {
    lappend stages [list $iterm [lindex $parents $index] $x $y]
  } else {
    $iterm connect [lindex $tap_nets $index]
  }
}

# Top tree of axil_clk: the pin's root buffer and repeaters every 80 um
# towards the centre of its sinks, then its tap.
set sum_x 0.0
set sum_y 0.0
set axil_sinks [dict get $held axil_clk]
foreach iterm $axil_sinks {
  lassign [iterm_point $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $axil_sinks]}]
set centre_y [expr {$sum_y / [llength $axil_sinks]}]
set pin_x [expr {[[[$block findBTerm axil_clk] getBBox] xMin] / double($dbu)}]
set net [clock_buffer clock_top $top_master [[$block findBTerm axil_clk] getNet] $pin_x 1.0]
set length [expr {abs($centre_x - $pin_x) + $centre_y}]
set repeaters [expr {int(ceil($length / 80.0)) - 1}]
for {set n 1} {$n <= $repeaters} {incr n} {
  set along [expr {$length * $n / ($repeaters + 1)}]
  if {$along <= $centre_y} {
    set x $pin_x
    set y $along
  } else {
    set x [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * ($along - $centre_y)}]
    set y $centre_y
  }
  set net [clock_buffer clock_top $top_master $net $x $y]
}
set axil_tap [clock_buffer clock_tap $top_master $net $centre_x $centre_y]
set axil_gate_tap [clock_buffer clock_gate_tap $top_master $net $centre_x $centre_y]
foreach iterm $axil_sinks {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]] || [$master isBlock]} {
    lassign [iterm_point $iterm] x y
    lappend stages [list $iterm $axil_gate_tap $x $y]
  } else {
    $iterm connect $axil_tap
  }
}

# the taps' own trees
set names {}
foreach net [concat $tap_nets [list $axil_tap]] {
  lappend names [$net getName]
}
# Dummy loads crash the builder here (a segmentation fault in placeDummyCell).
# A leaf net spans at most 30 um: with the builder's own limit one leaf
# reached a register 52 um from its buffer, at 130 ps of slew on the
# global route's wires.
clock_tree_synthesis {*}$clock_tree_args -dont_use_dummy_load -sink_clustering_max_diameter 30 \
  -clk_nets [join $names " "]

foreach stage $stages {
  lassign $stage iterm net x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect [clock_buffer clock_stage $macro_stage_master $net $x $y]
  } else {
    $iterm connect $net
  }
}

# The top tree's nets are five tracks wide at twice the spacing, the first
# width above the minimum that ASAP7's width tables allow on M4 to M7
# (0.12 um on M4 and M5, 0.16 um on M6 and M7), which cuts their
# resistance about five times. The wire estimate of this stage and of the
# global route sees neither the width nor the capacitance that comes with
# it. The port nets keep the minimum width: the root buffer stands 1 um from
# the pin, and where a five-track wire met the 24 nm pin of clk the router
# left three Rect Only violations on M5 (builds m4 and m5).
create_ndr -name clock_top -spacing {M4:M7 *2} -width {M4:M7 *5}
foreach net [$block getNets] {
  if {[regexp {^clock_top_\d+_net$} [$net getName]]} {
    assign_ndr -ndr clock_top -net [$net getName]
  }
}

set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement

# taps and gates to one arrival, in two rounds
source $flow_dir/clock_trim.tcl
trim_round
estimate_parasitics -placement
trim_round
estimate_parasitics -placement
trim_round 0

# timing repair against the built tree, with the constraints read again
read_repair_constraints
estimate_parasitics -placement
repair_design
# A clone of a clock gate would hang off the trim, so gates are not cloned.
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer" -skip_gate_cloning
repair_timing -hold -hold_margin 15
# No optimize_mirroring here: on identical input it mirrored one to three
# different cells in each of four runs, which moved pins and gave every
# later stage another database; without it the stage repeats exactly.
detailed_placement

# The repair's buffers and sizes moved the gated branches by up to 23 ps
# against the registers, so the trim runs once more on the repaired tree.
estimate_parasitics -placement
trim_round
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/4_cts.odb
