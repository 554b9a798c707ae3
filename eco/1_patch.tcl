source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
set reports [stage_reports 1_patch]
set ::clock_tree_built 1

# START
# The 1.0 final database and the patch that the netlist comparison wrote.
read_db $::env(ECO_START)
read_modes
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::dont_use_cells
set_routing_layers -signal $::signal_layers -clock $::clock_layers
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The incremental router records every net that the edits touch from here on.
global_route -start_incremental

# SETTINGS
set placement_rounds 40

# HELPERS
# The database writes the brackets of a name escaped, as DEF does.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  return [[ord::get_db_block] findInst [db_name $name]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_center {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [port_center $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  return ""
}

# A net and every net below it through plain buffers, such as the port buffers, the
# scan enable tree and the clock tree.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance inf
  foreach net $nets {
    set place [driver_center $net]
    if {$place eq ""} {
      continue
    }
    lassign $place net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The net in the database that stands for a cut of the new netlist, near (x, y).
proc cut_net {cut x y} {
  set block [ord::get_db_block]
  set kind [lindex [split $cut :] 0]
  set name [string range $cut [string length $kind:] end]
  switch $kind {
    register {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 $slash-1]]
      if {$inst eq "NULL"} {
        error "cut $cut: no such register"
      }
      return [output_net $inst [string range $name $slash+1 end]]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "cut $cut: no such port"
      }
      return [nearest_net [buffer_tree [$bterm getNet]] $x $y]
    }
    memory {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 $slash-1]]
      return [[$inst findITerm [string range $name $slash+1 end]] getNet]
    }
    clock {
      return [output_net [find_inst $name] GCLK]
    }
    old {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 $slash-1]]
      if {$inst eq "NULL"} {
        error "cut $cut: the layout has no such cell"
      }
      return [output_net $inst [string range $name $slash+1 end]]
    }
  }
  error "cut $cut cannot be placed in the database"
}

proc cut_center {cut} {
  set block [ord::get_db_block]
  set kind [lindex [split $cut :] 0]
  set name [string range $cut [string length $kind:] end]
  switch $kind {
    register -
    memory {
      set inst [find_inst [string range $name 0 [string last / $name]-1]]
      if {$inst ne "NULL" && [$inst isPlaced]} {
        return [center $inst]
      }
    }
    port {
      return [port_center [$block findBTerm $name]]
    }
    old {
      set inst [find_inst [string range $name 0 [string last / $name]-1]]
      if {$inst ne "NULL"} {
        return [center $inst]
      }
    }
  }
  return ""
}

proc patch_net {name} {
  set net [[ord::get_db_block] findNet [db_name eco_$name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name eco_$name]]
  }
  return $net
}

# A pin on a port waits until its cell is placed, to take the nearest net of the port's
# buffer tree. Every other cut is joined at once, before dead cells are swept.
set touched {}
proc connect_cut {iterm cut} {
  if {[string match port:* $cut]} {
    lappend ::pending_cuts $iterm $cut
    return
  }
  set net [cut_net $cut 0 0]
  $iterm connect $net
  lappend ::touched $net
}

# CELLS
# Cone cells take the prefix eco_. New registers and clock gates keep the new netlist's
# names, and each new register is the scan twin of its flop.
set new_cells {}
set pending_cuts {}
set pending_clocks [dict create]
set scan_flops {}
set cell_pins [dict create]
foreach {name master kind clock pins} $patch_cells {
  set inst_name [db_name [expr {$kind eq "instance" ? $name : "eco_$name"}]]
  set scan [regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt]
  if {$scan} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "cannot create $inst_name ($master)"
  }
  lappend new_cells $inst
  dict set cell_pins $inst $pins
  if {$kind eq "instance"} {
    dict set pending_clocks $inst $clock
  }
  if {$scan} {
    lappend scan_flops $inst
    lappend pending_cuts [$inst findITerm SE] port:scan_en
  }
}

foreach inst $new_cells {
  foreach {pin net} [dict get $cell_pins $inst] {
    if {$pin eq "CLK" && [dict exists $pending_clocks $inst]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    if {[$iterm isOutputSignal] && [dict exists $patch_cuts $net]} {
      output_net $inst $pin
    } elseif {[dict exists $patch_cuts $net]} {
      connect_cut $iterm [dict get $patch_cuts $net]
    } else {
      $iterm connect [patch_net $net]
    }
  }
}

# PATCHED POINTS
# Each changed register or clock gate of the start takes its input from the patch. The
# nets that it leaves are swept afterwards.
set left_nets {}
set patched {}
foreach {instance pin verdict} $patch_points {
  if {![dict exists $start_cells [db_name $instance]]} {
    continue
  }
  if {![string match "next state*" $verdict]} {
    error "$instance/$pin: $verdict, which the patch stage does not handle"
  }
  set iterm [[find_inst $instance] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    lappend left_nets [$old getName]
  }
  set net [dict get $patch_point_nets $instance/$pin]
  if {[dict exists $patch_cuts $net]} {
    connect_cut $iterm [dict get $patch_cuts $net]
  } else {
    $iterm connect [patch_net $net]
  }
  lappend patched "$instance/$pin $verdict"
}

# DEAD CELLS
# A start cell whose outputs nobody reads any more is removed, back through its cone.
proc is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set freed_sites {}
set queue $left_nets
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [is_read $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![dict exists $start_cells [$driver getName]]} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
    error "the patch leaves [$driver getName] ([$master getName]) unread"
  }
  set still_read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set still_read 1
    }
  }
  if {$still_read} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend queue [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  lappend freed_sites [center $driver]
  odb::dbInst_destroy $driver
}

# FIRST PLACES
# Each new cell goes to the mean of what it connects to: start cells and cut sources
# stay where they are, and new cells follow each other for a few rounds.
set anchors [dict create]
foreach {iterm cut} $pending_cuts {
  set place [cut_center $cut]
  if {$place ne ""} {
    dict lappend anchors [$iterm getInst] $place
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $start_cells [$neighbour getName]]} {
        dict lappend anchors $inst [center $neighbour]
      }
    }
  }
}

# New cells that will share a net through a cut or a clock gate follow each other too,
# and a register of a start clock gate is drawn to that gate.
set links [dict create]
foreach {iterm cut} $pending_cuts {
  if {[string match register:* $cut]} {
    set source [find_inst [string range $cut 9 [string last / $cut]-1]]
    if {$source ne "NULL" && [lsearch -exact $new_cells $source] >= 0} {
      dict lappend links [$iterm getInst] $source
      dict lappend links $source [$iterm getInst]
    }
  }
}
dict for {inst clock} $pending_clocks {
  if {[string match gate:* $clock]} {
    set gate [find_inst [string range $clock 5 end]]
    if {[dict exists $start_cells [$gate getName]]} {
      dict lappend anchors $inst [center $gate]
    } else {
      dict lappend links $inst $gate
      dict lappend links $gate $inst
    }
  }
}

# A cell that reaches only other new cells starts at the mean of all anchors.
set places [dict create]
set all_x 0.0
set all_y 0.0
set all_count 0
dict for {inst points} $anchors {
  foreach place $points {
    lassign $place x y
    set all_x [expr {$all_x + $x}]
    set all_y [expr {$all_y + $y}]
    incr all_count
  }
}
foreach inst $new_cells {
  if {![dict exists $anchors $inst]} {
    dict set anchors $inst {}
    dict set places $inst [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach place [dict get $anchors $inst] {
    lassign $place x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $anchors $inst]]
  dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < $placement_rounds} {incr round} {
  foreach inst $new_cells {
    set points [dict get $anchors $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $places $neighbour]} {
          lappend points [dict get $places $neighbour]
        }
      }
    }
    if {[dict exists $links $inst]} {
      foreach neighbour [dict get $links $inst] {
        lappend points [dict get $places $neighbour]
      }
    }
    if {![llength $points]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach place $points {
      lassign $place x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set places $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# FREED SITES
# The cells that the patch removed did the same work nearby, so each new cell takes the
# nearest of their places within reach, which spreads the patch as the old logic was spread.
set site_reach [expr {10 * $dbu}]
set site_grid  [expr {5 * $dbu}]
set site_bins [dict create]
set site_index 0
foreach site $freed_sites {
  lassign $site x y
  dict lappend site_bins "[expr {$x / $site_grid}] [expr {$y / $site_grid}]" $site_index
  set site_place($site_index) $site
  incr site_index
}
set taken_sites 0
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set bin_x [expr {int($x) / $site_grid}]
  set bin_y [expr {int($y) / $site_grid}]
  set best -1
  set best_distance $site_reach
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
      if {![dict exists $site_bins $key]} {
        continue
      }
      foreach index [dict get $site_bins $key] {
        lassign $site_place($index) site_x site_y
        set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
  }
  if {$best >= 0} {
    lassign $site_place($best) site_x site_y
    dict set places $inst [list $site_x $site_y]
    set key "[expr {$site_x / $site_grid}] [expr {$site_y / $site_grid}]"
    dict set site_bins $key [lsearch -all -inline -not -exact [dict get $site_bins $key] $best]
    incr taken_sites
  }
}
puts "new cells on freed sites: $taken_sites of [llength $new_cells], [llength $freed_sites] freed"

# DENSITY
# No 5 um square takes more than a set number of new cells. Those over it move to the
# nearest square with room, so that the patch's pins and wires spread out.
set bin_size [expr {5 * $dbu}]
set bin_cap 20
set bin_count [dict create]
set spread 0
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set bin_x [expr {int($x) / $bin_size}]
  set bin_y [expr {int($y) / $bin_size}]
  set found 0
  for {set ring 0} {$ring <= 12 && !$found} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && !$found} {incr dx} {
      for {set dy -$ring} {$dy <= $ring && !$found} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
        set count [expr {[dict exists $bin_count $key] ? [dict get $bin_count $key] : 0}]
        if {$count < $bin_cap} {
          dict set bin_count $key [expr {$count + 1}]
          if {$ring > 0} {
            set offset [expr {($count % 5) * $bin_size / 5}]
            dict set places $inst [list [expr {($bin_x + $dx) * $bin_size + $offset}] \
              [expr {($bin_y + $dy) * $bin_size + ($count / 5) * $bin_size / 4}]]
            incr spread
          }
          set found 1
        }
      }
    }
  }
}
puts "new cells moved to spread the patch: $spread"

# FREE SITES
# The legalizer places the new cells in free sites with every start cell locked.
source [file join [file dirname [info script]] fill.tcl]
set fill [take_out_fill]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Two free sites on each side of a new cell keep the patch from piling up where the mean
# places meet, which left one 20 um square with over 2,000 router violations.
set_placement_padding -instances $new_cells -left 2 -right 2
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CUTS
# Each pin on a cut takes the nearest net of its source: a register output, a port's
# buffer tree or a memory pin.
foreach {iterm cut} $pending_cuts {
  lassign [center [$iterm getInst]] x y
  set net [cut_net $cut $x $y]
  if {$net eq ""} {
    error "no net found for $cut"
  }
  $iterm connect $net
  lappend touched $net
}

# CLOCKS
# A new register hangs on the nearest leaf of its clock gate's tree, as the new netlist
# gives it, and a new clock gate on the nearest leaf of its clock port's tree.
set clock_leaves {}
dict for {inst clock} $pending_clocks {
  lassign [center $inst] x y
  set kind [lindex [split $clock :] 0]
  set name [string range $clock [string length $kind:] end]
  if {$kind eq "gate"} {
    set root [output_net [find_inst $name] GCLK]
  } elseif {$kind eq "port"} {
    set root [[$block findBTerm $name] getNet]
  } else {
    error "[$inst getName] has no clock ($clock)"
  }
  set leaf [nearest_net [buffer_tree $root] $x $y]
  [$inst findITerm CLK] connect $leaf
  lappend touched $leaf
  lappend clock_leaves "[$inst getName] $clock [$leaf getName]"
}

# SCAN
# Each new scan flop goes into a chain of its own clock, ahead of the nearest flop of that
# chain: it takes that flop's scan input net and drives its scan input.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set cell ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set cell [$candidate getInst]
      }
    }
    if {$cell eq ""} {
      return ""
    }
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

set chain_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
    dict lappend chain_flops [clock_port $inst] $inst
  }
}

# Chains by their scan input, walked through the buffers of each hop
set chain_of [dict create]
set chain_clock [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach hop [buffer_tree $net] {
      foreach iterm [$hop getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    dict set chain_of $next $chain
    dict set chain_clock $chain [clock_port $next]
    set net [[$next findITerm QN] getNet]
  }
}

# New flops are shared out so that no chain of a clock gains more than one over another.
set added_to [dict create]
set limit [dict create]
foreach flop $scan_flops {
  dict incr limit [clock_port $flop]
}
dict for {clock count} $limit {
  set chains 0
  dict for {chain chain_clock_name} $chain_clock {
    if {$chain_clock_name eq $clock} {
      incr chains
    }
  }
  dict set limit $clock [expr {($count + $chains - 1) / $chains}]
}

set insertions {}
foreach flop $scan_flops {
  set clock [clock_port $flop]
  if {![dict exists $chain_flops $clock]} {
    error "[$flop getName]: no chain of clock '$clock'"
  }
  lassign [center $flop] x y
  set best ""
  set best_distance inf
  foreach other [dict get $chain_flops $clock] {
    if {![dict exists $chain_of $other]} {
      continue
    }
    set chain [dict get $chain_of $other]
    if {[dict exists $added_to $chain] && [dict get $added_to $chain] >= [dict get $limit $clock]} {
      continue
    }
    lassign [center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "[$flop getName]: no chain of clock $clock has room"
  }
  dict incr added_to [dict get $chain_of $best]
  set scan_input [$best findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $previous
  $scan_input connect [output_net $flop QN]
  lappend touched $previous
  lappend insertions "[$flop getName] $clock chain [dict get $chain_of $best] ahead of [$best getName]"
}

# Every new pin must be connected.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND" && [$iterm getNet] eq "NULL" && ![$iterm isOutputSignal]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ROUTE
# Only the nets whose pins changed lose their wires; the router keeps the rest.
foreach name $left_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
set rerouted [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net $touched {
  if {![dict exists $rerouted [$net getName]]} {
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

lassign [put_back_fill $fill $new_cells ECO_PATCH_FILL_] fill_restored fill_lost
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

write_stage 1_patch

# RECORD
set record [open $reports/patch.rpt w]
puts $record "cells added: [llength $new_cells]"
puts $record "cells removed: [llength $removed]"
puts $record "fill put back: $fill_restored of [llength $fill], lost: [llength $fill_lost]"
puts $record "nets given new wiring: [dict size $rerouted]"
puts $record "router violations: $violations"
puts $record "\npatched points:"
foreach line $patched {
  puts $record "  $line"
}
puts $record "\nclock leaves:"
foreach line $clock_leaves {
  puts $record "  $line"
}
puts $record "\nscan insertions:"
foreach line $insertions {
  puts $record "  $line"
}
puts $record "\nremoved cells:"
foreach line $removed {
  puts $record "  $line"
}
puts $record "\nadded cells:"
foreach inst $new_cells {
  lassign [center $inst] x y
  puts $record [format "  %s %s (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $record
set added [open $build_dir/1_patch.added w]
foreach inst $new_cells {
  puts $added [$inst getName]
}
close $added
puts "patch: [llength $new_cells] cells added, [llength $removed] removed, [dict size $rerouted] nets rerouted"

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/1_patch.spef
read_spef $build_dir/1_patch.spef
report_stage 1_patch $reports
