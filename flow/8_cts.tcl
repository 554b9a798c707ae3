source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports [stage_reports 8_cts]
load_stage 7_detail_place

set block [ord::get_db_block]

estimate_parasitics -placement

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic. Ports held constant
# by case analysis and the clock inputs are left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# MEMORY CLOCK PINS
# The tree builder gives the memories a branch of their own, which reached them up to 50 ps
# away from their registers. They come off the clock here and join the register tree below.
set memory_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clocks [list $pin $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "[llength $memory_clocks] memory clock pins taken off the clock"

# MEMORY CLOCK GATES
# With memory_gate_join_height set, a clock gate that drives only memories comes off the
# clock too. It joins the register tree below, and the memories' buffers stand behind it.
set memory_gates {}
if {$memory_gate_join_height > 0} {
  foreach entry $memory_clocks {
    set gated_net [lindex $entry 2]
    set gate ""
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [dict exists $memory_gates $gate]} {
      continue
    }
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        error "[$gate getName] drives [[$iterm getInst] getName] beside its memories"
      }
    }
    set clock_pin [$gate findITerm CLK]
    dict set memory_gates $gate [$clock_pin getNet]
    $clock_pin disconnect
  }
  puts "[dict size $memory_gates] memory clock gates taken off the clock"
}

# CLOCK TREES
# The SDC leaves the clock network without a slew limit; the tree aims at the sign-off
# limit at its pins.
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_size $leaf_registers -sink_clustering_max_diameter $leaf_diameter

# CLOCK ROOTS AT THE PORTS
# The tree builder puts a clock's first buffer near the middle of its sinks, and the wire from
# the port to it then lies inside every arc of the clock. For each clock of
# clock_roots_at_ports, that buffer moves to the core's edge at its port, so that the port's
# net stays a few microns long; the legalization below finds its row.
proc move_to_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "port $port drives [llength $loads] cells, not one tree root"
  }
  set root [lindex $loads 0]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set master [$root getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$root getLocation] old_x old_y
  $root setLocation $x $y
  puts [format "clock root %s of %s moved %.1f um to its port" [$root getName] $port \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $::dbu}]]
}
foreach port $clock_roots_at_ports {
  move_to_port $port
}

# MEMORY CLOCKS ON THE REGISTER TREE
# Each memory gets a buffer of its own at the nearest row to its pin. The buffer joins the
# tree on the nearest branch at a set height above the registers that no other memory uses,
# so that its short extra wire leaves the branch's timing as it was. Five memories on one
# branch made its registers 50 ps late.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Height of each buffer below a net: 1 drives registers, 2 drives those buffers, and so on.
proc buffer_heights {net heights} {
  upvar $heights height
  set highest 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set below [buffer_heights [[$inst findITerm Y] getNet] height]
      set height($inst) [expr {$below + 1}]
      set highest [expr {max($highest, $below + 1)}]
    }
  }
  return $highest
}

proc gate_of {net gates} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $gates [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set memory_buffers {}
set gated_buffers {}
foreach entry $memory_clocks {
  lassign $entry pin iterm root_net
  $iterm connect $root_net
  lassign [center [$iterm getBBox]] x y
  set buffer [insert_buffer -buffer_cell $memory_buffer -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name memory_clock -net_name memory_clock]
  set gate [gate_of $root_net $memory_gates]
  if {$gate ne ""} {
    dict lappend gated_buffers $gate [list $x $y]
  } else {
    lappend memory_buffers [list $buffer $pin $root_net]
  }
}

# Each memory clock gate goes back on its clock and stands amid its memories' buffers.
dict for {gate clock_net} $memory_gates {
  [$gate findITerm CLK] connect $clock_net
  set places [dict get $gated_buffers $gate]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
  $gate setPlacementStatus PLACED
}
detailed_placement

set memory_report [open $reports/memory_clocks.rpt w]
set joined {}
foreach entry $memory_buffers {
  lassign $entry buffer pin root_net
  if {![string match *dbInst* $buffer]} {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  array unset height
  buffer_heights $root_net height
  lassign [center [$buffer getBBox]] buffer_x buffer_y
  # A shallow tree may have fewer buffers at the set height than there are memories; the
  # rest then join one level lower, and the report gives the height of each.
  set nearest ""
  for {set join_height $memory_join_height} {$nearest eq "" && $join_height >= 2} {incr join_height -1} {
    foreach inst [array names height] {
      if {$height($inst) != $join_height || [lsearch -exact $joined $inst] >= 0} {
        continue
      }
      lassign [center [$inst getBBox]] x y
      set far [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$nearest eq "" || $far < $nearest_far} {
        set nearest $inst
        set nearest_far $far
        set nearest_height $join_height
      }
    }
  }
  if {$nearest eq ""} {
    error "no free tree buffer of height $memory_join_height or 2 below [$root_net getName]"
  }
  lappend joined $nearest
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$nearest findITerm Y] getNet]
  lassign [center [[sta::sta_to_db_pin $pin] getBBox]] pin_x pin_y
  puts $memory_report [format "%-56s buffer %-18s %5.1f um from the pin, on %-28s %5.1f um away%s" \
    [get_full_name $pin] [$buffer getName] [expr {double(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / $dbu}] \
    [[[$nearest findITerm Y] getNet] getName] [expr {double($nearest_far) / $dbu}] \
    [expr {$nearest_height == $memory_join_height ? "" : ", height $nearest_height"}]]
}

# A memory clock gate joins the nearest free tree buffer of memory_gate_join_height.
dict for {gate clock_net} $memory_gates {
  array unset height
  buffer_heights $clock_net height
  lassign [center [$gate getBBox]] gate_x gate_y
  set nearest ""
  foreach inst [array names height] {
    if {$height($inst) != $memory_gate_join_height || [lsearch -exact $joined $inst] >= 0} {
      continue
    }
    lassign [center [$inst getBBox]] x y
    set far [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $far < $nearest_far} {
      set nearest $inst
      set nearest_far $far
    }
  }
  if {$nearest eq ""} {
    error "no free tree buffer of height $memory_gate_join_height below [$clock_net getName] for [$gate getName]"
  }
  lappend joined $nearest
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  puts $memory_report [format "%-56s gate %-40s on %-28s %5.1f um away, height %d, %d memories" \
    [$gate getName]/CLK [[$gate getMaster] getName] [[[$nearest findITerm Y] getNet] getName] \
    [expr {double($nearest_far) / $dbu}] $memory_gate_join_height [llength [dict get $gated_buffers $gate]]]
}
close $memory_report

# SCAN HOPS WITHIN A LEAF
# A hop between flops of two leaves sees their skew, and on route-5 such hops took 1.15 hold
# buffers each against 0.34 within a leaf. With scan_order leaf each chain keeps its flops and
# its two ends, and the flops between are grouped by leaf, the groups in the order in which
# the chain first reached them. Each shift input is joined straight to the output of the flop
# before it, as the stitch did, so the inversion parity stays that of the chain's length.
proc scan_predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc unread_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
      if {![string match BUF* [[$cell getMaster] getName]] && ![string match INV* [[$cell getMaster] getName]]} {
        return
      }
      set input [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      unread_buffers $input
      return
    }
  }
}

if {$scan_order eq "leaf"} {
  set successor [dict create]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set before [scan_predecessor $inst]
    if {$before eq ""} {
      error "no scan predecessor found for [$inst getName]"
    }
    if {[string match *BTerm* $before]} {
      lappend heads $inst
    } else {
      dict set successor $before $inst
    }
  }
  set scan_report [open $reports/scan_leaves.rpt w]
  set hops_across 0
  set hops_across_after 0
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $successor [lindex $chain end]]} {
      lappend chain [dict get $successor [lindex $chain end]]
    }
    set groups [dict create]
    foreach flop [lrange $chain 1 end-1] {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [list $head]
    dict for {leaf flops} $groups {
      lappend order {*}$flops
    }
    lappend order [lindex $chain end]
    foreach earlier [lrange $chain 0 end-1] later [lrange $chain 1 end] {
      incr hops_across [expr {[[$earlier findITerm CLK] getNet] ne [[$later findITerm CLK] getNet]}]
    }
    foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
      incr hops_across_after [expr {[[$earlier findITerm CLK] getNet] ne [[$later findITerm CLK] getNet]}]
      set shift_input [$later findITerm SI]
      set old_net [$shift_input getNet]
      set new_net [[$earlier findITerm QN] getNet]
      if {$old_net ne $new_net} {
        $shift_input disconnect
        $shift_input connect $new_net
        unread_buffers $old_net
      }
    }
    puts $scan_report "[$head getName]: [llength $chain] flops, [dict size $groups] leaves"
  }
  puts $scan_report "hops between leaves: $hops_across before, $hops_across_after after"
  close $scan_report
  puts "scan hops between leaves: $hops_across before, $hops_across_after after"
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. The buffers and inverter pairs that repair
# left on it form chains up to ten deep; the loads are taken back onto the port's net and
# get a tree of clusters, each buffer at the middle of the loads that it drives.
set scan_net [[$block findBTerm scan_en] getNet]

proc repeaters_below {net inverted cells loads} {
  upvar $cells found_cells $loads found_loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend found_cells $inst
      repeaters_below [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}] \
        found_cells found_loads
    } elseif {$inverted} {
      error "[$inst getName] takes scan_en inverted"
    } else {
      lappend found_loads $iterm
    }
  }
}

set old_cells {}
set scan_loads {}
repeaters_below $scan_net 0 old_cells scan_loads
foreach iterm $scan_loads {
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $old_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Halves the loads across their longer side until each part fits one buffer.
proc clusters {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [clusters [lrange $sorted $half end] $limit]]
}

set loads {}
foreach pin [get_pins -of_objects [get_nets [$scan_net getName]]] {
  if {[get_property $pin direction] eq "input"} {
    lassign [center [[sta::sta_to_db_pin $pin] getBBox]] x y
    lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set scan_report [open $reports/scan_enable.rpt w]
puts $scan_report "scan_en loads [llength $loads], buffers and inverters removed [llength $old_cells]"
foreach cell $scan_buffers limit $scan_fanouts {
  set drivers {}
  foreach cluster [clusters $loads $limit] {
    set xs [lmap load $cluster {lindex $load 1}]
    set ys [lmap load $cluster {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $cluster {lindex $load 0}] \
      -location [list $x $y] -buffer_name scan_enable -net_name scan_enable]
    lappend drivers [list [get_pins -of_objects $buffer -filter "direction==input"] $x $y]
  }
  puts $scan_report "level $cell: [llength $drivers] buffers, up to $limit loads each"
  set loads $drivers
  if {[llength $loads] == 1} {
    break
  }
}
close $scan_report
if {[llength $loads] > 1} {
  error "the scan enable tree ends in [llength $loads] buffers; give it another level"
}

# Repair would take the tree apart again.
set new_cells {}
set scan_loads {}
repeaters_below $scan_net 0 new_cells scan_loads
set_dont_touch [lmap inst $new_cells {get_cells [$inst getName]}]

# LEGALIZATION
detailed_placement
global_connect

# TIMING WITH THE TREE
# The port budgets follow the tree once the SDC is read again.
set ::clock_tree_built 1
read_modes
set_max_transition -clock_path $clock_slew [all_clocks]
estimate_parasitics -placement
report_stage 8_cts_tree [stage_reports 8_cts/tree]

# SKEW LIMIT
proc check_skew {limit} {
  foreach clock [all_clocks] {
    set pins [dict get [clock_arrivals [get_name $clock]] registers]
    foreach index {0 1} {
      set skew [spread [lmap pin $pins {lindex $pin $index}]]
      if {$skew > $limit} {
        error [format "%s: registers' clock arrivals spread over %.1f ps, above the limit of %.1f ps" \
          [get_name $clock] $skew $limit]
      }
    }
  }
}
check_skew $skew_limit

# REPAIR
# The memories' input pins lost up to 9 ps of hold at FF between placement and the global
# route, and their hold buffers belong here rather than in the route repair. For this repair
# their clock pins take extra hold uncertainty, so they get the larger margin.
repair_timing -setup -setup_margin $cts_setup_margin
set memory_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $pin
  }
}
set_clock_uncertainty -hold [expr {10 + $memory_hold_margin - $cts_hold_margin}] $memory_clock_pins
repair_hold $cts_hold_margin
unset_clock_uncertainty -hold $memory_clock_pins
detailed_placement
global_connect
check_placement -verbose
write_stage 8_cts

# REPORTS
estimate_parasitics -placement
report_stage 8_cts $reports
check_skew $skew_limit
