# The point nearest half-way between a pin and its driver, on the straight
# line or on either L-shaped route, that lies off every macro and its 2 um
# halo, as {x y share}, share being the part of the way from the pin; {} if
# there is none. A point on a macro is legalised to
# the nearest free site, which can be far off in a dense column. Near the
# driver's end the buffer drives a wire across the macros in the driver's
# stead.
proc half_way_off_macros {x y dx dy} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  # the straight line first, then the two L-shaped routes the wire can take
  set length [expr {abs($dx - $x) + abs($dy - $y)}]
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9 0.05 0.95} {
    set points [list [list [expr {round($x + $share * ($dx - $x))}] [expr {round($y + $share * ($dy - $y))}]]]
    foreach first {x y} {
      set run [expr {$share * $length}]
      set px $x
      set py $y
      foreach axis [expr {$first eq "x" ? {x y} : {y x}}] {
        set from [set p$axis]
        set to [set d$axis]
        set step [expr {min($run, abs($to - $from))}]
        set p$axis [expr {round($from + ($to >= $from ? $step : -$step))}]
        set run [expr {$run - $step}]
      }
      lappend points [list $px $py]
    }
    foreach point $points {
      lassign $point px py
      set inside 0
      foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $px $py $share]
      }
    }
  }
  return {}
}
