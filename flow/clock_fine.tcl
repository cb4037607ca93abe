# The trim on extracted wires, in whole pads and a finer step. Each group
# (a tap, a gate or a macro clock pin) gets whole BUFx2 pads as in
# flow/clock_trim.tcl, and up to two of its pads then change threshold
# voltage: a BUFx2 of the kit's slow corner takes about 27.6 ps in LVT,
# 35.2 ps in RVT and 22.9 ps in SLVT (input slew 20 ps, load 2.9 fF), so
# that an RVT pad adds about 7.5 ps and an SLVT pad takes off about 4.7 ps.
# That brings a group to within about 3 ps of its target, where whole pads
# leave up to 11 ps. The finer step serves only on extracted wires: the
# estimates of the tree stage and the global route are off by tens of ps.
source [file join [file dirname [info script]] clock_trim.tcl]

set fine_up 7.5
set fine_down 4.7
set pad_flavours {L BUFx2_ASAP7_75t_L R BUFx2_ASAP7_75t_R SL BUFx2_ASAP7_75t_SL}

proc pad_flavour {pad} {
  global pad_flavours
  dict for {flavour master} $pad_flavours {
    if {[[$pad getMaster] getName] eq $master} {
      return $flavour
    }
  }
  utl::error FLW 314 "clock pad [$pad getName] is a [[$pad getMaster] getName], not a BUFx2"
}

# a group's pads, in the order that tap_pads and pin_pads give them
proc group_pads {inst pin} {
  if {$pin eq ""} {
    return [tap_pads $inst]
  }
  return [pin_pads $pin]
}

# what the pads' flavours add against LVT pads
proc flavour_shift {pads} {
  global fine_up fine_down
  set shift 0.0
  foreach pad $pads {
    switch [pad_flavour $pad] {
      R {set shift [expr {$shift + $fine_up}]}
      SL {set shift [expr {$shift - $fine_down}]}
    }
  }
  return $shift
}

# The flavours for a residual: counts of RVT and SLVT pads among n pads, of
# one flavour only, since an RVT and an SLVT pad together mostly cancel. A
# second swap must gain more than a picosecond.
proc fine_choice {residual n} {
  global fine_up fine_down
  set best {0 0}
  set best_error [expr {abs($residual)}]
  foreach option {{1 0} {0 1} {2 0} {0 2}} {
    lassign $option up down
    if {$up + $down > $n} {
      continue
    }
    set error [expr {abs($residual - $up * $fine_up + $down * $fine_down)}]
    set swaps [expr {$up + $down}]
    set best_swaps [expr {[lindex $best 0] + [lindex $best 1]}]
    if {$error < $best_error - ($swaps > $best_swaps ? 1.0 : 0.0)} {
      set best $option
      set best_error $error
    }
  }
  return $best
}

# As trim_round, on arrivals taken back to LVT pads first. Taps go to the
# latest arrival that any group reaches with no pads, the gates and macro
# pins to the mean that the taps' registers then have, plus their offsets.
proc trim_round_fine {} {
  global pad_delay pad_flavours fine_up fine_down
  set groups {}
  foreach group [trim_groups] {
    lassign $group inst pin pads mean offset
    set pad_list [group_pads $inst $pin]
    # the arrival with LVT pads, then with none
    set natural [expr {$mean - [flavour_shift $pad_list]}]
    lappend groups [list $inst $pin $pads $natural $offset [expr {$natural - $pads * $pad_delay}]]
  }
  set target 0.0
  set latest ""
  foreach group $groups {
    lassign $group inst pin pads natural offset bare
    if {$bare - $offset > $target} {
      set target [expr {$bare - $offset}]
      set latest [$inst getName]
    }
  }

  # taps first, since the register mean that gates and macros aim at
  # follows from their pads
  set plan {}
  set weighted 0.0
  set registers 0
  foreach group $groups {
    lassign $group inst pin pads natural offset bare
    if {$pin ne ""} {
      continue
    }
    set wanted [expr {int(round(($target - $bare) / $pad_delay))}]
    lassign [fine_choice [expr {$target - $bare - $wanted * $pad_delay}] $wanted] up down
    set arrival [expr {$bare + $wanted * $pad_delay + $up * $fine_up - $down * $fine_down}]
    set count [tap_registers $inst]
    set weighted [expr {$weighted + $count * $arrival}]
    incr registers $count
    lappend plan [list $inst $pin $pads $wanted $up $down $natural $arrival $offset]
  }
  set register_mean [expr {$registers > 0 ? $weighted / $registers : $target}]
  foreach group $groups {
    lassign $group inst pin pads natural offset bare
    if {$pin eq ""} {
      continue
    }
    set aim [expr {$register_mean + $offset}]
    set wanted [expr {max(0, int(round(($aim - $bare) / $pad_delay)))}]
    lassign [fine_choice [expr {$aim - $bare - $wanted * $pad_delay}] $wanted] up down
    set arrival [expr {$bare + $wanted * $pad_delay + $up * $fine_up - $down * $fine_down}]
    lappend plan [list $inst $pin $pads $wanted $up $down $natural $arrival $offset]
  }

  set changed 0
  set worst 0.0
  foreach step $plan {
    lassign $step inst pin pads wanted up down natural arrival offset
    if {$pin ne ""} {
      set worst [expr {max($worst, abs($arrival - $register_mean - $offset))}]
    }
    for {set n $pads} {$n < $wanted} {incr n} {
      if {$pin eq ""} {
        set net [[$inst findITerm Y] getNet]
        insert_pad $net [net_loads $net]
      } else {
        insert_pad [$pin getNet] [list $pin]
      }
      incr changed
    }
    for {set n $pads} {$n > $wanted} {incr n -1} {
      remove_pad [lindex [group_pads $inst $pin] 0]
      incr changed
    }
    # flavours: the first pads RVT, the next SLVT, the rest LVT
    set index 0
    foreach pad [group_pads $inst $pin] {
      set flavour [expr {$index < $up ? "R" : ($index < $up + $down ? "SL" : "L")}]
      if {[pad_flavour $pad] ne $flavour} {
        $pad swapMaster [[ord::get_db] findMaster [dict get $pad_flavours $flavour]]
        incr changed
      }
      incr index
    }
    if {$wanted != $pads || $up > 0 || $down > 0} {
      utl::info FLW 315 [format "%-52s mean %6.1f ps with LVT pads, pads %d to %d, %d RVT, %d SLVT, aimed at %6.1f ps" \
        [$inst getName] $natural $pads $wanted $up $down $arrival]
    }
  }
  utl::info FLW 316 [format "fine trim: %d groups, taps to %.1f ps (set by %s), registers then at %.1f ps, gates and macros aimed within %.1f ps of them, %d pads changed" \
    [llength $groups] $target $latest $register_mean $worst $changed]
  return $changed
}
