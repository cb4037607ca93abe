# Taps, clock gates and macro clock pins brought to one arrival by pads, a
# macro pin to that arrival plus its scheduled offset. A tap's pads sit
# between it and the root of its tree, a gate's between its stage buffer and
# its clock pin, and a macro's in front of its stage buffer, so that the
# stage drives the macro's clock pin (25 fF), which a pad drove at 117 to
# 120 ps of slew in release 1.0. Each round reads the parasitics in force, finds the earliest
# arrival that each group could reach with no pads, and gives every group
# the pads that bring it to the latest of those. A pad adds about 22 ps at
# the slow corner.
source [file join [file dirname [info script]] clock_lib.tcl]
source [file join [file dirname [info script]] clock_offsets.tcl]

set pad_master BUFx2_ASAP7_75t_L
set pad_delay 22.0
# Pads of an earlier session keep their names, and a second instance of the
# same name crashed OpenROAD in make_instance.
if {![info exists pad_index]} {
  set pad_index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> index]} {
      set pad_index [expr {max($pad_index, $index + 1)}]
    }
  }
}

proc is_pad {inst} {
  return [string match clock_pad_* [$inst getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mean_below {net} {
  set arrivals {}
  foreach sink [sinks_below [get_nets [$net getName]]] {
    if {![is_gate_pin $sink]} {
      set arrival [arrival_of $sink]
      if {$arrival ne "" && abs($arrival) < 1e20} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [mean_of $arrivals]
}

# pads after a tap, in order
proc tap_pads {tap} {
  set pads {}
  set net [[$tap findITerm Y] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_pad [[lindex $loads 0] getInst]]} {
      return $pads
    }
    set pad [[lindex $loads 0] getInst]
    lappend pads $pad
    set net [[$pad findITerm Y] getNet]
  }
}

# pads before a gate's or a macro's clock pin, nearest the pin first
proc pin_pads {iterm} {
  set pads {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_pad [$driver getInst]]} {
      return $pads
    }
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# a pad on a net, in front of the given loads, placed at the pin of the
# first of them (a macro's clock pin lies on its edge)
proc insert_pad {net loads} {
  global pad_index pad_master
  set block [ord::get_db_block]
  set name clock_pad_$pad_index
  incr pad_index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set box [[lindex $loads 0] getBBox]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# a pad taken out, its loads moved to its input net
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads [net_loads $output]
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# every tap, gate and macro clock pin: its pin (none for a tap), pads, mean
# arrival and offset
proc trim_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
      set pads [tap_pads $inst]
      set end [expr {[llength $pads] > 0 ? [lindex $pads end] : $inst}]
      set mean [mean_below [[$end findITerm Y] getNet]]
      if {$mean ne ""} {
        lappend groups [list $inst "" [llength $pads] $mean 0.0]
      }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set mean [mean_below [[$inst findITerm GCLK] getNet]]
      if {$mean ne ""} {
        set pin [$inst findITerm CLK]
        lappend groups [list $inst $pin [llength [pin_pads $pin]] $mean 0.0]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
          set arrival [arrival_of [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
          set plain [string map {\\ {}} $name]
          set offset [expr {[dict exists $::clock_offsets $plain] ? [dict get $::clock_offsets $plain] : 0.0}]
          set pin [[[$net getFirstOutput] getInst] findITerm A]
          lappend groups [list $inst $pin [llength [pin_pads $pin]] $arrival $offset]
        }
      }
    }
  }
  return $groups
}

# The taps are padded to the latest arrival that any group can reach, and
# the gates and macro pins to the mean that the taps' registers will then
# have, since the targets of gated branches and macros count from that mean.
proc trim_round {{apply 1}} {
  global pad_delay
  set groups [trim_groups]
  set target 0.0
  set low 1e30
  set high 0.0
  set latest ""
  foreach group $groups {
    lassign $group inst pin pads mean offset
    if {$mean - $offset - $pads * $pad_delay > $target} {
      set latest [$inst getName]
    }
    set target [expr {max($target, $mean - $offset - $pads * $pad_delay)}]
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
  }

  set plan {}
  set weighted 0.0
  set registers 0
  foreach group $groups {
    lassign $group inst pin pads mean offset
    if {$pin eq ""} {
      set wanted [expr {int(round(($target - $mean + $pads * $pad_delay) / $pad_delay))}]
      set count [tap_registers $inst]
      set weighted [expr {$weighted + $count * ($mean + ($wanted - $pads) * $pad_delay)}]
      incr registers $count
      lappend plan [list $inst $pin $pads $wanted $mean]
    }
  }
  set register_mean [expr {$registers > 0 ? $weighted / $registers : $target}]
  set worst 0.0
  foreach group $groups {
    lassign $group inst pin pads mean offset
    if {$pin ne ""} {
      set wanted [expr {max(0, int(round(($register_mean + $offset - $mean + $pads * $pad_delay) / $pad_delay)))}]
      set worst [expr {max($worst, abs($mean + ($wanted - $pads) * $pad_delay - $register_mean - $offset))}]
      lappend plan [list $inst $pin $pads $wanted $mean]
    }
  }

  set changed 0
  foreach step $plan {
    lassign $step inst pin pads wanted mean
    if {!$apply || $wanted == $pads} {
      continue
    }
    utl::info FLW 175 [format "%-52s mean %6.1f ps, pads %d to %d" [$inst getName] $mean $pads $wanted]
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
      remove_pad [lindex [expr {$pin eq "" ? [tap_pads $inst] : [pin_pads $pin]}] 0]
      incr changed
    }
  }
  utl::info FLW 176 [format "trim: %d taps, gates and macro pins from %.1f to %.1f ps, taps to %.1f ps (set by %s), registers then at %.1f ps, gates and macros within %.1f ps of them, %d pads changed" \
    [llength $groups] $low $high $target $latest $register_mean $worst $changed]
  return $changed
}

# registers below a tap, through its pads and tree
proc tap_registers {tap} {
  set end [lindex [concat $tap [tap_pads $tap]] end]
  return [llength [sinks_below [get_nets [[[$end findITerm Y] getNet] getName]]]]
}
