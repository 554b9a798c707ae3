# TARGETS
# Utilization at the floorplan, the channel width and the table arrangement are those of the
# layout's settings. The carrier pins face the abutting carrier mixer and keep release 1.0's
# places in every layout.
set utilization_tolerance 0.5            ;# points, at the floorplan
set target_aspect 1.6
set aspect_tolerance 0.005
set chain_count 16
set top_layer M7
set least_halo 1.0                       ;# um on every side of a memory
set least_channel 9.5                    ;# um between memory columns
set table_macro fakeram7_256x32
set delay_macro fakeram_256x64
set carrier_first_x 2.364                ;# um, centre of car0_i[0]
set carrier_pitch   0.432

set failures 0
proc pass {text} {
  puts "PASS  $text"
}
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    fail $text
  }
}

# DESIGN
set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
set settings [interp create]
$settings eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  $settings eval [list set ::env(LAYOUT_SETTINGS) $::env(LAYOUT_SETTINGS)]
}
$settings eval [list source $settings_file]
set target_utilization [$settings eval set check_utilization]
set least_channel      [$settings eval set check_channel]
set table_arrangement  [$settings eval set table_arrangement]
puts "targets: utilization $target_utilization %, channels of $least_channel um, tables in a $table_arrangement"

read_lef [$settings eval set tech_lef]
foreach lef [concat [$settings eval set cell_lefs] [$settings eval set macro_lefs]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "checking $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A wrong input on purpose, for the check's own test: two ports trade names, and so places.
if {[info exists ::env(CHECK_SWAP_PINS)]} {
  lassign $::env(CHECK_SWAP_PINS) first second
  [$block findBTerm $first] rename swapped_port
  [$block findBTerm $second] rename $first
  [$block findBTerm swapped_port] rename $second
  write_def $::env(CHECK_WRITE_DEF)
  puts "swapped $first and $second, written to $::env(CHECK_WRITE_DEF)"
}

# Another: one pin a track east of its place, as a narrower carrier pitch would put it.
if {[info exists ::env(CHECK_MOVE_PIN)]} {
  set pin [lindex [[$block findBTerm $::env(CHECK_MOVE_PIN)] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set step [[$tech findLayer M5] getPitchX]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
  write_def $::env(CHECK_WRITE_DEF)
  puts "moved $::env(CHECK_MOVE_PIN) one track east, written to $::env(CHECK_WRITE_DEF)"
}

# Another, for a routed layout: one net gets a wire on the layer above the top one.
if {[info exists ::env(CHECK_RAISE_WIRE)]} {
  set net [$block findNet $::env(CHECK_RAISE_WIRE)]
  set layer [[[$tech findLayer $top_layer] getUpperLayer] getUpperLayer]
  set area [$block getCoreArea]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint [$area xMin] [$area yMin]
  $encoder addPoint [$area xMax] [$area yMin]
  $encoder end
  write_def $::env(CHECK_WRITE_DEF)
  puts "[$net getName] has a wire on [$layer getName], written to $::env(CHECK_WRITE_DEF)"
}

# OUTLINE
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $core_width $core_height]
check {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance} \
  [format "core aspect %.4f, long edge south (target %.1f)" $aspect $target_aspect]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
set cells 0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
  } elseif {![string match CORE_WELLTAP [$master getType]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set floorplan [expr {$placed_cells == 0}]
if {$floorplan} {
  check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    [format "utilization %.2f %% at the floorplan (target %.1f +- %.1f)" $utilization $target_utilization $utilization_tolerance]
} else {
  puts [format "INFO  utilization %.2f %% of the core with %d placed cells (taps left out)" $utilization $placed_cells]
  check {$placed_cells == $cells} "all $cells cells placed"
}

# MEMORIES
set tables {}
set delays {}
foreach inst $memories {
  set name [[$inst getMaster] getName]
  if {$name eq $table_macro} {
    lappend tables $inst
  } elseif {$name eq $delay_macro} {
    lappend delays $inst
  } else {
    fail "unexpected block [$inst getName] ($name)"
  }
}
check {[llength $tables] == 4} "four NCO tables ($table_macro), found [llength $tables]"
check {[llength $delays] == 6} "six delay-line memories ($delay_macro), found [llength $delays]"

# The kit puts every memory pin on the macro's left edge; this gives the side they face.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}
proc columns_and_rows {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lappend xs [[$inst getBBox] xMin]
    lappend ys [[$inst getBBox] yMin]
  }
  return [list [lsort -integer -unique $xs] [lsort -integer -unique $ys]]
}

set edge_tolerance [expr {round(0.05 * $dbu)}]
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} "$name is fixed"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  check {[$box yMin] % round(0.048 * $dbu) == 0} "$name has its M4 pins on the track grid"
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
  } else {
    check {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $least_halo * $dbu} \
      [format "%s has a halo of %.2f um or more" $name $least_halo]
  }
}
foreach inst $tables {
  check {[pin_side $inst] eq "east"} "table [$inst getName] ([$inst getOrient]) has its pins facing east"
}
foreach inst $delays {
  check {[pin_side $inst] eq "west"} "delay-line memory [$inst getName] ([$inst getOrient]) has its pins facing west"
}

lassign [columns_and_rows $tables] table_xs table_ys
if {$table_arrangement eq "row"} {
  set table_height [[[lindex $tables 0] getMaster] getHeight]
  check {[llength $table_xs] == 4 && [llength $table_ys] == 1} "tables stand in one row"
  check {abs([lindex $table_ys 0] + $table_height - [$core yMax]) <= $edge_tolerance} "tables stand at the north edge of the core"
} else {
  check {[llength $table_xs] == 2 && [llength $table_ys] == 2} "tables stand two by two"
}
set table_west [lindex $table_xs 0]
check {abs($table_west - [$core xMin]) <= $edge_tolerance} "tables stand at the west edge of the core"
set table_width [[[lindex $tables 0] getMaster] getWidth]
foreach left [lrange $table_xs 0 end-1] right [lrange $table_xs 1 end] {
  set gap [um [expr {$right - $left - $table_width}]]
  check {$gap >= $least_channel} [format "channel of %.2f um between table columns" $gap]
}

lassign [columns_and_rows $delays] delay_xs delay_ys
check {[llength $delay_xs] == 3 && [llength $delay_ys] == 2} "delay-line memories stand three wide and two high"
set delay_width [[[lindex $delays 0] getMaster] getWidth]
set delay_height [[[lindex $delays 0] getMaster] getHeight]
check {abs([lindex $delay_xs end] + $delay_width - [$core xMax]) <= $edge_tolerance && \
       abs([lindex $delay_ys end] + $delay_height - [$core yMax]) <= $edge_tolerance} \
  "delay-line memories stand in the north-east corner of the core"
foreach left [lrange $delay_xs 0 end-1] right [lrange $delay_xs 1 end] {
  set gap [um [expr {$right - $left - $delay_width}]]
  check {$gap >= $least_channel} [format "channel of %.2f um between delay-line columns" $gap]
}

# Keep-outs: no placement row may reach into a memory's halo.
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $memories {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    if {[$row_box xMin] < [$box xMax] + [$halo xMax] && [$row_box xMax] > [$box xMin] - [$halo xMin] &&
        [$row_box yMin] < [$box yMax] + [$halo yMax] && [$row_box yMax] > [$box yMin] - [$halo yMin]} {
      incr intrusions
    }
  }
}
check {$intrusions == 0} "no placement row reaches into a memory halo ($intrusions found)"

# PINS
set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
proc bus_bits {prefix} {
  set bits {}
  foreach name $::port_names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index] && $bus eq $prefix} {
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}
proc indexes {pattern} {
  set found {}
  foreach name $::port_names {
    if {[regexp $pattern $name -> index]} {
      lappend found $index
    }
  }
  return [lsort -integer -unique $found]
}

set expected_south {}
foreach carrier [indexes {^car([0-9]+)_valid$}] {
  lappend expected_south {*}[bus_bits car${carrier}_i] {*}[bus_bits car${carrier}_q] car${carrier}_valid
}
foreach term [indexes {^bas([0-9]+)_i\[}] {
  lappend expected_south {*}[bus_bits bas${term}_i] {*}[bus_bits bas${term}_q]
}
lappend expected_south bas_valid

set south {}
set misplaced {}
set high_layers {}
foreach name $port_names {
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    lappend high_layers $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    lappend south [list $x $name]
  } elseif {[$box yMax] < [$die yMax]} {
    lappend misplaced "$name (not on the north or south edge)"
  } elseif {$name in $expected_south} {
    lappend misplaced "$name (north, belongs south)"
  }
}
set south_order {}
foreach pin [lsort -integer -index 0 $south] {
  lappend south_order [lindex $pin 1]
}
set moved {}
set carrier_index 0
foreach pin [lsort -integer -index 0 $south] {
  lassign $pin x name
  if {![string match car* $name]} {
    continue
  }
  set expected [expr {$carrier_first_x + $carrier_index * $carrier_pitch}]
  if {abs([um $x] - $expected) > 0.001} {
    lappend moved [format "%s at %.3f um, not %.3f" $name [um $x] $expected]
  }
  incr carrier_index
}
check {$carrier_index == 132 && [llength $moved] == 0} \
  [format "132 carrier pins at release 1.0's places, x = %.3f to %.3f um, found %d %s" $carrier_first_x \
    [expr {$carrier_first_x + 131 * $carrier_pitch}] $carrier_index [lrange $moved 0 2]]
check {[llength $expected_south] == 325} "325 wide-bus ports, found [llength $expected_south]"
check {[llength $misplaced] == 0} "every other port on the north edge [lrange $misplaced 0 4]"
if {$south_order eq $expected_south} {
  pass "south edge holds [llength $south_order] pins in the neighbours' order, west to east"
} else {
  set position 0
  while {[lindex $south_order $position] eq [lindex $expected_south $position]} {
    incr position
  }
  fail "south edge order differs at position $position: found [lindex $south_order $position], expected [lindex $expected_south $position]"
}
check {[llength $high_layers] == 0} "no pin above $top_layer [lrange $high_layers 0 4]"

set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
foreach clock {core_clk apb_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    fail "no port $clock"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_center)}]]
  check {$offset <= [um [$die dx]] / 6 && [$box yMax] >= [$die yMax]} [format "%s on the north edge, %.1f um from its centre" $clock $offset]
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach variable {signal_layers clock_layers pin_layer} {
  set range [$settings eval set $variable]
  set highest [lindex [split $range -] end]
  check {[[$tech findLayer $highest] getRoutingLevel] <= $top_level} "setting $variable ($range) stays at or below $top_layer"
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "no supply wire above $top_layer ($high_wires found)"

# Signal wires exist only in a routed layout.
set routed_nets 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set high 0
  $decoder begin $wire
  while {!$high && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layers [list [$decoder getLayer]]
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getTopLayer]
    }
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set high 1
      }
    }
  }
  if {$high} {
    lappend high_nets [$net getName]
  }
}
if {$routed_nets > 0} {
  check {[llength $high_nets] == 0} "no signal wire above $top_layer in $routed_nets routed nets ([llength $high_nets] found) [lrange $high_nets 0 4]"
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check {[llength $unconnected] == 0} "every supply pin on VDD or VSS ([llength $unconnected] not) [lrange $unconnected 0 4]"

# SCAN CHAINS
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
proc clock_port {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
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
  }
  return ""
}
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|HB)} $master]
}

# From a net, the next element of a chain: a scan input, or a scan output port,
# reached directly or through buffers and inverters.
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_in_chain [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# A synchronizer's first stage takes its D from a flop of another clock, or from a flop
# with an asynchronous set or reset, and feeds nothing but the D of its second stage.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[functional_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc first_sync_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  set source ""
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *BTerm* $driver]} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      set source $cell
      break
    }
    if {![is_buffer $cell]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$source eq ""} {
    return 0
  }
  set foreign [expr {[clock_port $source] ne $clock || ![string match SDFH* [[$source getMaster] getName]]}]
  set loads [functional_loads [[$flop findITerm QN] getNet]]
  return [expr {$foreign && [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL" && [$net getSigType] ne "GROUND"} {
    incr stitched
  }
}
if {$floorplan || $stitched == 0} {
  puts "INFO  scan chains not stitched yet ([llength $scan_flops] scan flops)"
} else {
  set on_chain [dict create]
  set lengths [dict create]
  set chains 0
  foreach scan_input [bus_bits scan_in] {
    set index [string range $scan_input [string first \[ $scan_input] end]
    set expected_end "scan_out$index"
    set net [[$block findBTerm $scan_input] getNet]
    set clocks {}
    set length 0
    set last ""
    set broken ""
    while {1} {
      if {$net eq "NULL"} {
        set broken "open after [expr {$last eq {} ? $scan_input : [$last getName]}]"
        break
      }
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        set broken "[llength $next] successors after [expr {$last eq {} ? $scan_input : [$last getName]}]"
        break
      }
      set next [lindex $next 0]
      if {[string match *BTerm* $next]} {
        if {[$next getName] ne $expected_end} {
          set broken "ends on [$next getName]"
        }
        break
      }
      if {[dict exists $on_chain $next]} {
        set broken "[$next getName] is on two chains or a loop"
        break
      }
      dict set on_chain $next $scan_input
      lappend clocks [clock_port $next]
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$broken ne ""} {
      fail "chain $scan_input: $broken"
      continue
    }
    incr chains
    set clocks [lsort -unique $clocks]
    check {[llength $clocks] == 1} "chain $scan_input to $expected_end: $length flops on $clocks"
    check {![first_sync_stage $last [lindex $clocks 0]]} "chain $scan_input ends on [$last getName], no synchronizer's first stage"
    dict lappend lengths [join $clocks +] $length
  }
  check {$chains == $chain_count} "$chain_count scan chains, found $chains"
  set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
  check {$missing == 0} "every scan flop on a chain ($missing left off)"
  check {[dict exists $lengths apb_clk] && [llength [dict get $lengths apb_clk]] == 1} \
    "the apb_clk flops fill one chain of their own"
  dict for {clock counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    check {$longest - $shortest <= max(2, 0.02 * $longest)} \
      "$clock chains balanced, $shortest to $longest flops"
  }
}

if {$failures > 0} {
  puts "check of $::env(CHECK_DEF) FAILED: $failures item(s)"
  exit 1
}
puts "check of $::env(CHECK_DEF) passed"
