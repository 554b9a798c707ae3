source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports [stage_reports 8_cts]
load_stage 7_detail_place

set block [ord::get_db_block]

# SETTINGS
# LVT buffers only: inverters would make the hand-over of the memory clocks below
# depend on the polarity of the branch.
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root     BUFx12f_ASAP7_75t_L
set leaf_registers 24           ;# registers on one leaf buffer
set leaf_diameter  20           ;# um
set clock_slew     60           ;# ps at the register clock pins
set skew_limit     40           ;# ps from the earliest to the latest register of a clock
set port_buffer    BUFx4_ASAP7_75t_L
set memory_buffer  BUFx12f_ASAP7_75t_L
set memory_join_height 3        ;# height above the registers of the tree buffer that drives a memory's buffer
set scan_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set scan_fanouts   {32 16 16}   ;# loads per buffer, from the scan flops up
set setup_margin   10           ;# ps
set hold_margin    12           ;# ps
set memory_hold_margin 35       ;# ps at the memory input pins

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

# CLOCK TREES
# The SDC leaves the clock network without a slew limit; the tree aims at the sign-off
# limit at its pins.
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_size $leaf_registers -sink_clustering_max_diameter $leaf_diameter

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

set memory_buffers {}
foreach entry $memory_clocks {
  lassign $entry pin iterm root_net
  $iterm connect $root_net
  lassign [center [$iterm getBBox]] x y
  lappend memory_buffers [list [insert_buffer -buffer_cell $memory_buffer -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name memory_clock -net_name memory_clock] $pin $root_net]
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
  set nearest ""
  foreach inst [array names height] {
    if {$height($inst) != $memory_join_height || [lsearch -exact $joined $inst] >= 0} {
      continue
    }
    lassign [center [$inst getBBox]] x y
    set far [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$nearest eq "" || $far < $nearest_far} {
      set nearest $inst
      set nearest_far $far
    }
  }
  if {$nearest eq ""} {
    error "no free tree buffer of height $memory_join_height below [$root_net getName]"
  }
  lappend joined $nearest
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$nearest findITerm Y] getNet]
  lassign [center [[sta::sta_to_db_pin $pin] getBBox]] pin_x pin_y
  puts $memory_report [format "%-56s buffer %-18s %5.1f um from the pin, on %-28s %5.1f um away" \
    [get_full_name $pin] [$buffer getName] [expr {double(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / $dbu}] \
    [[[$nearest findITerm Y] getNet] getName] [expr {double($nearest_far) / $dbu}]]
}
close $memory_report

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
repair_timing -setup -setup_margin $setup_margin
set memory_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $pin
  }
}
set_clock_uncertainty -hold [expr {10 + $memory_hold_margin - $hold_margin}] $memory_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $memory_clock_pins
detailed_placement
global_connect
check_placement -verbose
write_stage 8_cts

# REPORTS
estimate_parasitics -placement
report_stage 8_cts $reports
check_skew $skew_limit
