# Hold buffers of a layout by the class of the end that they delay, with their area.
# A hold buffer is a cell that the timing repair named hold<number>. Its chain is followed
# down to the pins that it delays: the shift input of a scan flop is a scan end, reached from
# a scan input port (scan input) or from the flop before it on the chain (scan hop), and every
# other end is functional. The scan hops are also counted within one clock leaf and between
# leaves. CHECK_DEF names the layout, HOLD_CELLS_OUT the report.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The pins past the last hold buffer of a chain.
proc ends_below {inst} {
  set ends {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $ends
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend ends {*}[ends_below $load]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

# The driver ahead of the first hold buffer of a chain; a port buffer counts as its port.
proc source_above {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match *BTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_hold $inst] && ![regexp {^input[0-9]+$} [$inst getName]]} {
      return $driver
    }
  }
  error "hold chain deeper than 200 cells above [$inst getName]"
}

set classes {"scan hop" "scan input" "functional"}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set masters($class) [dict create]
}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set ends [ends_below $inst]
  set scan 0
  foreach iterm $ends {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set scan 1
    }
  }
  if {!$scan} {
    set class functional
  } else {
    set driver [source_above $inst]
    if {$driver ne "" && ([string match *BTerm* $driver] || [regexp {^input[0-9]+$} [[$driver getInst] getName]])} {
      set class "scan input"
    } else {
      set class "scan hop"
    }
  }
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr masters($class) [$master getName]
}

set report [open $::env(HOLD_CELLS_OUT) w]
set total_count 0
set total_area 0.0
foreach channel [list stdout $report] {
  puts $channel "hold buffers of $::env(CHECK_DEF)"
  puts $channel [format "%-12s %7s %10s  %s" class cells "area um2" masters]
}
foreach class $classes {
  set line [format "%-12s %7d %10.1f  %s" $class $count($class) $area($class) $masters($class)]
  puts $line
  puts $report $line
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
set line [format "%-12s %7d %10.1f" total $total_count $total_area]
puts $line
puts $report $line

# SCAN HOPS BY LEAF
# Each hop from one scan flop's output to the next one's shift input, through hold cells and
# repair buffers, within one clock leaf or between two.
foreach kind {within between} {
  set hops($kind) 0
  set padded($kind) 0
  set cells($kind) 0
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set on_hop 0
  set before ""
  for {set depth 0} {$depth < 200 && $before eq ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *BTerm* $driver]} {
      break
    }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      set before $cell
    } else {
      incr on_hop [is_hold $cell]
      set net [input_net $cell]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  if {$before eq ""} {
    continue
  }
  set kind [expr {[[$before findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "within" : "between"}]
  incr hops($kind)
  incr cells($kind) $on_hop
  incr padded($kind) [expr {$on_hop > 0}]
}
foreach channel [list stdout $report] {
  foreach kind {within between} {
    set label [dict get {within "within one leaf" between "between leaves"} $kind]
    puts $channel [format "scan hops %-16s %6d, %6d of them padded, %6d hold cells" $label \
      $hops($kind) $padded($kind) $cells($kind)]
  }
}
close $report
