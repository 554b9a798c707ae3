# SPARE CELL GROUPS
# Sourced by the detailed placement stage of a layout that sets spare_group. Each group stands
# at the middle of its grid field, or at the nearest point outside the memories and their
# channels. Every data input is tied low through the group's tie cell, and the flops hang on
# core_clk, so that the tree builder gives them the nearest leaf. Repair leaves the groups
# alone.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_units [expr {round($row_height * $dbu)}]
set site_units [expr {round($site_width * $dbu)}]

# Memories with their halos and half the larger channel, which covers the channels between
# memory columns.
set channel [expr {round((max($table_channel, $delay_channel) / 2 + $macro_halo) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $channel}] \
      [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $channel}]]
  }
}

proc spare_free {x y width} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $::row_units > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

set group_width 0
foreach {master_name count} $spare_group {
  set group_width [expr {$group_width + $count * [[[ord::get_db] findMaster $master_name] getWidth]}]
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set group_width [expr {$group_width + [$tie_master getWidth]}]

lassign $spare_grid columns rows
set core_width_units  [expr {[$core xMax] - [$core xMin] - $group_width}]
set core_height_units [expr {[$core yMax] - [$core yMin] - $row_units}]
set clock_net [[$block findBTerm core_clk] getNet]

# Places on a lattice of 20 sites by 8 rows that a group can take.
set free_places {}
for {set y [$core yMin]} {$y + $row_units <= [$core yMax]} {incr y [expr {8 * $row_units}]} {
  for {set x [$core xMin]} {$x + $group_width <= [$core xMax]} {incr x [expr {20 * $site_units}]} {
    if {[spare_free $x $y $group_width]} {
      lappend free_places [list $x $y]
    }
  }
}
set spare_report [open $reports/spare_cells.rpt w]
set spare_count 0
set spare_area 0
set groups 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group [format %02d [expr {$row * $columns + $column}]]

    # Free place of the lattice inside the field, nearest to its middle. A field that lies
    # wholly on memories and their channels gets no group.
    set field_x [expr {[$core xMin] + $column * $core_width_units / $columns}]
    set field_y [expr {[$core yMin] + $row * $core_height_units / $rows}]
    set field_width  [expr {$core_width_units / $columns}]
    set field_height [expr {$core_height_units / $rows}]
    set want_x [expr {$field_x + $field_width / 2}]
    set want_y [expr {$field_y + $field_height / 2}]
    set best ""
    foreach place $free_places {
      lassign $place x y
      if {$x < $field_x || $x >= $field_x + $field_width || $y < $field_y || $y >= $field_y + $field_height} {
        continue
      }
      set far [expr {abs($x - $want_x) + abs($y - $want_y)}]
      if {$best eq "" || $far < $best_far} {
        set best $place
        set best_far $far
      }
    }
    if {$best eq ""} {
      puts $spare_report "field $group lies on the memories"
      continue
    }
    incr groups
    lassign $best x y

    # Tie cell and its net
    set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${group}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set x [expr {$x + [$tie_master getWidth]}]
    incr spare_count
    set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight]}]

    # Gates and flops
    foreach {master_name count} $spare_group {
      set master [[ord::get_db] findMaster $master_name]
      set kind [string tolower [lindex [split $master_name x] 0]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_${kind}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } elseif {[$mterm getSigType] eq "SIGNAL"} {
            $iterm connect $tie_net
          }
          if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[$mterm getName] left unconnected"
          }
        }
        if {![string match DFF* $master_name]} {
          $inst setDoNotTouch 1
        }
        set x [expr {$x + [$master getWidth]}]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      }
    }
    $tie_net setDoNotTouch 1
    puts $spare_report [format "group %s at (%.2f, %.2f) um, %.1f um from its field's middle" $group \
      [expr {double([lindex $best 0]) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_far) / $dbu}]]
  }
}
set line [format "%d spare cells in %d groups, %.2f um2" $spare_count $groups \
  [expr {double($spare_area) / $dbu / $dbu}]]
puts $spare_report $line
close $spare_report
puts $line
global_connect
