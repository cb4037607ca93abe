# Holds the placed database to what every flow stage must leave: every
# endpoint constrained, every constraint matching an object, legal macros and
# connected supplies. The constraint checks print tool warnings, which
# scripts/check_flow.sh counts as failures. Only the functional mode is read
# here, because OpenSTA passes no edge through a clock gate whose test enable
# is held at 1 and so leaves the gated registers untimed in shift mode; the
# early sign-off run checks both modes with that handled.
set corners {slow}
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set database $build_dir/[expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}].odb
if {![file exists $database]} {
  puts "FAIL  database                 $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc report {passed name detail} {
  global failures
  puts [format "%s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# constraints in the functional mode
puts "CONSTRAINTS func"
read_sdc $func_sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "END CONSTRAINTS func"


# macros: placed and fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report [expr {[llength $macros] == 18}] macro_count "[llength $macros] macros"
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!($inside && $on_grid && $fixed)} {
    lappend illegal "[$inst getName] (inside $inside, grid $on_grid, [$inst getPlacementStatus])"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
report [expr {[llength $illegal] == 0}] macro_legal [expr {[llength $illegal] ? [join [lrange $illegal 0 4] "; "] : "inside the core, on grid, fixed, no overlap"}]

# supplies: every power and ground pin of every instance on VDD or VSS
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $open] == 0}] supply_pins [expr {[llength $open] ? "[llength $open] open, such as [join [lrange $open 0 4] {, }]" : "every power and ground pin connected"}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  report [expr {$net ne "NULL" && [$net isSpecial] && [llength [$net getSWires]] > 0}] supply_$name "special net with its grid"
}

puts "FLOW CHECK FAILURES $failures"
exit [expr {$failures ? 1 : 0}]
