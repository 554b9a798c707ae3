source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports 6_scan_stitch]
load_stage 5_global_place

set block [ord::get_db_block]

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

# The clock of a flop is the port found by walking back from its clock pin through
# buffers, inverters and clock gates.
proc clock_port {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *BTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port $inst]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $clock $inst
  }
}

# ORDER BY LOCATION
# Each clock's flops are cut into stripes of equal count from west to east. A chain
# runs south along the west half of its stripe and back north along the east half,
# so that both ends lie near the scan pins on the north edge.
set chains {}
dict for {clock flops} $domains {
  if {![dict exists $chains_by_clock $clock]} {
    error "no scan chains planned for clock $clock"
  }
  set stripes [llength [dict get $chains_by_clock $clock]]
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[center $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set size [expr {double([llength $placed]) / $stripes}]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {int(round($stripe * $size))}]
    set last  [expr {int(round(($stripe + 1) * $size)) - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up   [lsort -integer -index 2 [lrange $members $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 0]
    }

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $synchronizer_first_stages [string map {\\ {}} [[lindex $order $end] getName]]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    lappend chains [list [lindex [dict get $chains_by_clock $clock] $stripe] $clock $order]
  }
}

proc net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# The port's old driver (a tie, or a buffer behind one) is removed once nothing reads it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "" || [string match *BTerm* $driver]} {
    return
  }
  set cell [$driver getInst]
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $cell
  foreach input $inputs {
    remove_unread $input
  }
}

# STITCH
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $reports/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain index clock order
  set scan_input  [$block findBTerm "scan_in\[$index\]"]
  set scan_output [$block findBTerm "scan_out\[$index\]"]

  set previous [net_of $scan_input "scan_in\[$index\]"]
  set length 0
  set last_center {}
  foreach flop $order {
    set shift_input [$flop findITerm SI]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_QN"]
    set here [center $flop]
    if {$last_center ne ""} {
      lassign $here x y
      lassign $last_center last_x last_y
      incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_center $here
  }
  set old_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {$old_net ne "NULL"} {
    remove_unread $old_net
  }

  puts [format "chain %2d  %-10s %5d flops  %8.1f um  %s -> %s" $index $clock [llength $order] \
    [expr {double($length) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report "chain $index clock $clock length [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

# Nothing may be left on the ground net but supply pins.
foreach iterm [[$block findNet VSS] getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "GROUND"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still tied to VSS"
  }
}

global_connect
write_stage 6_scan_stitch
