# B-stepping respin on the base's final database (specification, B stepping).
# Spare cells are wired in by odb. No cell is added, moved or sized, and only
# the nets whose pins change are routed again (flow/eco_route.tcl).
set corners slow
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] respin_lib.tcl]

set base $build_dir/6_base.odb
if {[info exists ::env(RESPIN_BASE)]} {
  set base $::env(RESPIN_BASE)
}
read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set changes {}
set spares [free_spares $block]

# nets of the base netlist by function
set netlist $build_dir/5_respin_base.v
write_verilog $netlist
if {[catch {exec python3 $project_dir/eco/find_nets.py $netlist} found]} {
  puts $found
  utl::error FLW 201 "eco/find_nets.py failed on $netlist"
}
puts $found
if {![regexp {rounded displacement at \d+ coordinate flops: as the RTL} $found]} {
  utl::error FLW 202 "the tie-high alone does not make the rounding in $netlist"
}
set functions {}
foreach line [split $found \n] {
  set label [string trimright [string range $line 0 27]]
  set names [string range $line 29 end]
  if {$names eq "" || $names eq "NONE"} {
    continue
  }
  regsub { and \d+ more$} $names {} names
  set positive {}
  set negative {}
  foreach name [split [string map {", " ,} $names] ,] {
    if {[string index $name 0] eq "~"} {
      lappend negative [string range $name 1 end]
    } else {
      lappend positive $name
    }
  }
  dict set functions $label [list $positive $negative]
}

# rounding: each round_enable net moves from its kept tie-low to the nearest
# free spare tie-high
foreach inst [$block getInsts] {
  if {![string match */u_round_*/u_tie [$inst getName]] || ![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set low [$inst findITerm L]
  set net [$low getNet]
  if {$net eq "NULL"} {
    utl::error FLW 207 "[$inst getName] drives no net"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $low} {
      lappend loads [centre_of [$iterm getInst]]
    }
  }
  set high [take_spare TIEHIx1 [list point "spare_cost \$point [list {} $loads [lindex $loads 0]]"]]
  move_iterm $low NULL
  move_iterm [$high findITerm H] $net
  dict lappend changes rounding [list [$inst getName] TIELOx1 "(open)"] [list [$high getName] TIEHIx1 [$net getName]]
}
if {[llength [dict get $changes rounding]] != 4} {
  utl::error FLW 208 "expected two rounding ties, found [expr {[llength [dict get $changes rounding]] / 2}]"
}

# clamp flag register: the free spare flop on axil_clk nearest to the
# comparisons
set comparisons {{x below -384} {x above 383} {y below -128} {y above 127}}
set compare_points {}
foreach label $comparisons {
  set net [function_net $label 1 {0 0}]
  if {$net eq ""} {
    set net [function_net $label 0 {0 0}]
  }
  if {$net eq ""} {
    utl::error FLW 206 "no net computes '$label'"
  }
  dict set compare_points $label [driver_point $net]
}
set flop ""
foreach inst [dict get $spares SDFHx1] {
  if {[clock_port [$inst findITerm CLK]] ne "axil_clk"} {
    continue
  }
  set cost 0
  dict for {label point} $compare_points {
    set cost [expr {$cost + [distance $point [centre_of $inst]]}]
  }
  if {$flop eq "" || $cost < $flop_cost} {
    set flop $inst
    set flop_cost $cost
  }
}
if {$flop eq ""} {
  utl::error FLW 209 "no free spare flop on axil_clk"
}
dict set spares SDFHx1 [lsearch -all -inline -not -exact [dict get $spares SDFHx1] $flop]
set flop_point [centre_of $flop]
set status [[$flop findITerm QN] getNet]
set leaf [[$flop findITerm CLK] getNet]
utl::info FLW 210 "flag register [$flop getName] on clock net [$leaf getName]"

set read_flop ""
foreach inst [$block getInsts] {
  regsub {\$_\w+$} [string map {\\ {}} [$inst getName]] {} register
  if {$register eq "u_regs/rdata\[1\]"} {
    set read_flop $inst
  }
}
if {$read_flop eq ""} {
  utl::error FLW 211 "no flop u_regs/rdata\[1\]"
}
set regs [string range [$read_flop getName] 0 [string last / [$read_flop getName]]]

# set term: the comparisons ORed in two pairs of nearby drivers, each pair in
# the polarity that both have
set pairing {}
foreach {first second} [list [lrange $comparisons 0 1] [lrange $comparisons 2 3] \
    [list [lindex $comparisons 0] [lindex $comparisons 2]] [list [lindex $comparisons 1] [lindex $comparisons 3]] \
    [list [lindex $comparisons 0] [lindex $comparisons 3]] [list [lindex $comparisons 1] [lindex $comparisons 2]]] {
  set length 0
  foreach pair [list $first $second] {
    set length [expr {$length + [distance [dict get $compare_points [lindex $pair 0]] \
      [dict get $compare_points [lindex $pair 1]]]}]
  }
  if {$pairing eq "" || $length < $pairing_length} {
    set pairing [list $first $second]
    set pairing_length $length
  }
}
set prefix [unit_prefix [function_net [lindex $comparisons 0] [has_function [lindex $comparisons 0] 1] {0 0}]]
set in_range {}
foreach pair $pairing {
  lassign $pair first second
  set name ${prefix}in_range_[llength $in_range]
  if {[has_function $first 0] && [has_function $second 0] &&
      !([has_function $first 1] && [has_function $second 1])} {
    set a [function_net $first 0 $flop_point]
    set b [function_net $second 0 $flop_point]
    lappend in_range [add_gate clamp_flag AND2x2 $name $flop_point [list A $a B $b] [list $a $b]]
  } else {
    set a [literal clamp_flag $first 1 $flop_point]
    set b [literal clamp_flag $second 1 $flop_point]
    lappend in_range [add_gate clamp_flag NOR2x1 $name $flop_point [list A $a B $b] [list $a $b]]
  }
}

# qualified by a sample in the frame in its arrival cycle or the one after
set inputs {}
foreach {pin label} {A1 flow_valid A2 held_in_frame B1 coordinate_valid B2 tap_in_frame} {
  lappend inputs $pin [literal clamp_flag $label 1 $flop_point]
}
set counted_n [add_gate clamp_flag AOI22x1 ${prefix}sample_counted_n $flop_point $inputs]
set event [add_gate clamp_flag AOI21x1 ${prefix}clamp_event $flop_point \
  [list A1 [lindex $in_range 0] A2 [lindex $in_range 1] B $counted_n] $in_range]

# Buffers towards the register slave, about one every 45 um, each taken
# near its share of the way with little detour.
set count [expr {int([distance [driver_point $event] $flop_point] / (45.0 * $dbu))}]
for {set index 1} {$index <= $count} {incr index} {
  set from [driver_point $event]
  set share [expr {1.0 / ($count - $index + 2)}]
  set ideal [list [expr {[lindex $from 0] + $share * ([lindex $flop_point 0] - [lindex $from 0])}] \
    [expr {[lindex $from 1] + $share * ([lindex $flop_point 1] - [lindex $from 1])}]]
  set buffer [take_spare BUFx4 [list point [list expr \
    "\[distance \$point {$ideal}\] + 2 * (\[distance {$from} \$point\] + \[distance \$point {$flop_point}\] - [distance $from $flop_point])"]]]
  set name [expr {$index == $count ? "${regs}clamp_event" : "clamp_event_$index"}]
  move_iterm [$buffer findITerm A] $event
  set event [new_net $name]
  move_iterm [$buffer findITerm Y] $event
  dict lappend changes clamp_flag [list [$buffer getName] BUFx4 $name]
}

# set, clear by a write of 1 and register reset; the flop holds the inverse
# of the next state, so that its QN is the flag
set clear_n [nand_of clamp_flag {IRQ_STATUS write} {write data bit 1} ${regs}clamp_clear_n $flop_point]
set keep [add_gate clamp_flag AND2x2 ${regs}clamp_keep $flop_point [list A $status B $clear_n]]
set reset_n [literal clamp_flag axil_reset_n 1 $flop_point]
set next_n [add_gate clamp_flag OAI21x1 ${regs}clamp_status_next_n $flop_point \
  [list A1 $event A2 $keep B $reset_n] [list $event]]
move_iterm [$flop findITerm D] $next_n
dict lappend changes clamp_flag [list [$flop getName] SDFHx1 [$status getName]]

# read data bit 1: the flag ORed in on a read of IRQ_STATUS
set read_point [centre_of $read_flop]
set read_d [[$read_flop findITerm D] getNet]
set low_zero [add_gate clamp_flag NOR2x1 ${regs}read_bits_3_2_zero $read_point \
  [list A [port_copy s_axil_araddr\[3\]] B [port_copy s_axil_araddr\[2\]]]]
set first read
set second {read address bits 11:5 zero}
if {[has_function $first 0] && [has_function $second 0]} {
  # The read strobe goes to pin B. On the fourth pass's last database, its
  # wire to pin A of the chosen NOR2 ended at corner spacing from a held
  # axil_clk leaf wire over that pin, which the router does not check
  # against held wires; four marker rounds left it (record B stepping on
  # the base of record). The two inputs are alike.
  set high_zero [add_gate clamp_flag NOR2x1 ${regs}read_high_zero $read_point \
    [list B [function_net $first 0 $read_point] A [function_net $second 0 $read_point]]]
} else {
  set high_zero [add_gate clamp_flag AND2x2 ${regs}read_high_zero $read_point \
    [list A [literal clamp_flag $first 1 $read_point] B [literal clamp_flag $second 1 $read_point]]]
}
set select_n [add_gate clamp_flag NAND3x1 ${regs}read_irq_status_n $read_point \
  [list A $low_zero B $high_zero C [port_copy s_axil_araddr\[4\]]]]
set select [add_gate clamp_flag INVx2 ${regs}read_irq_status $read_point [list A $select_n]]
set value [add_gate clamp_flag AO22x1 ${regs}read_value_1 $read_point \
  [list A1 $status A2 $select B1 $read_d B2 $read_d]]
move_iterm [$read_flop findITerm D] $value
dict lappend changes clamp_flag [list [$read_flop getName] [[$read_flop getMaster] getName] [$value getName]]

set stream [open $build_dir/reports/5_respin_changes.txt w]
puts $stream "flag_register [$flop getName] [$leaf getName]"
puts $stream "read_register [$read_flop getName]"
dict for {change cells} $changes {
  puts $stream "$change [llength $cells] cells"
  foreach cell $cells {
    puts $stream "  $change $cell"
  }
}
close $stream
dict for {change cells} $changes {
  utl::info FLW 212 "$change: [llength $cells] cells changed"
  if {[llength $cells] > 30} {
    utl::error FLW 213 "$change changes more than 30 cells"
  }
}

# A held net that an earlier run of this session left a routing violation
# against (FLW-0175) is named in RESPIN_HELD, and flow/respin.mk runs the
# session once more from the base with it: the net is routed with the
# respin's nets, as the marker rounds do with such nets
# (flow/marker_rounds.sh). On r13's base the first route left four M2
# spacing violations between the respin's u_regs/net5952 and the held
# u_regs/_0388_.
if {[info exists ::env(RESPIN_HELD)]} {
  foreach name $::env(RESPIN_HELD) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 323 "held net $name is no signal net of the block"
    }
    dict set touched $name $net
    utl::info FLW 324 "held net $name routed with the respin's nets"
  }
}

# The touched nets lose their wires and are routed with every other net held.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set eco_stage 5_respin
set eco_nets [lsort [dict keys $touched]]
source [file join [file dirname [info script]] eco_route.tcl]

set stream [open $build_dir/reports/5_respin_nets.txt w]
puts $stream [join [lsort [dict keys $routed]] \n]
close $stream
check_antennas -report_file $build_dir/reports/5_respin_antennas.rpt
write_db $build_dir/5_respin.odb
