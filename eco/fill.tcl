# FILL
# Fill and decaps are taken out before new cells are legalized, and each one is put back
# with its name, cell and place wherever no new cell took its sites. The gaps left over are
# filled under a new prefix.
proc take_out_fill {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend records [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $records
}

proc put_back_fill {records new_cells prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # New cells by row, to find the fill that they overlap
  set taken [dict create]
  foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set restored 0
  set lost {}
  foreach record $records {
    lassign $record name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$low < $x_max && $high > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend lost $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $prefix $::fill_cells
  global_connect
  return [list $restored $lost]
}
