# spare cells, their clusters and their connections, written for
# scripts/spare_map.py, which runs this script
set input $::env(SPARE_INPUT)
set dump_path $::env(SPARE_DUMP)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

if {[file extension $input] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 240 "no design in $input"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# A spare flop's output starts a piece of scan chain, often through hold
# buffers. The first load off that path is returned, or nothing.
proc off_scan_path {net depth} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return "port [$bterm getName]"
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set outputs [signal_pins $inst OUTPUT]
    if {$depth < 50 && [regexp {^(BUF|INV|HB)} $master_name]
        && [llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1} {
      set next [[lindex $outputs 0] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set found [off_scan_path $next [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
      continue
    }
    return [pin_name $iterm]
  }
  return ""
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set inputs [signal_pins $driver INPUT]
    set through [$driver findITerm CLK]
    if {$through eq "NULL"} {
      if {[llength $inputs] != 1} {
        return "-"
      }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  return "-"
}

set dump [open $dump_path w]
set die [$block getDieArea]
puts $dump "dbu [$block getDbUnitsPerMicron]"
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set where "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {![regexp {^spare_(\d+)_(.+)$} $name -> cluster kind]} {
    if {!([$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP")} {
      puts $dump "inst $name [$master getName] $where [$master isBlock]"
    }
    continue
  }
  incr spares
  set tie_net spare_${cluster}_low
  set flop [string match SDF* [$master getName]]
  set uses {}

  # Every input is on the cluster's tie-low, except a flop's clock and scan
  # pins, which the spare flops take as built.
  foreach iterm [signal_pins $inst INPUT] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$flop && $pin in {CLK SE SI}} {
      continue
    }
    if {$net eq "NULL"} {
      lappend uses "$pin open"
    } elseif {[$net getName] ne $tie_net} {
      lappend uses "$pin from [$net getName]"
    }
  }

  foreach iterm [signal_pins $inst OUTPUT] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$flop} {
      set load [off_scan_path $net 0]
      if {$load ne ""} {
        lappend uses "$pin to $load"
      }
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend uses "$pin to port [$bterm getName]"
    }
    foreach load [loads_of $net] {
      # the cluster's tie-low feeds its own spares
      if {$kind eq "tie" && [string match spare_${cluster}_* [[$load getInst] getName]]} {
        continue
      }
      lappend uses "$pin to [pin_name $load]"
    }
  }

  set clock -
  if {$flop} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
  }
  set state [expr {[llength $uses] ? "used" : "free"}]
  puts $dump "spare $cluster $name [$master getName] $where [$inst getPlacementStatus] $clock $state [join $uses {; }]"
}
puts $dump "end $spares"
close $dump
utl::info FLW 241 "$spares spare cells written to $dump_path"
