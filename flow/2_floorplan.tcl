source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports 2_floorplan]

# DESIGN
read_verilog $::env(NETLIST)
link_design pimb
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# CORE SIZE
set cell_area  0.0
set macro_area 0.0
set memories   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is a setting of the layout; the figures below only report against it.
set core_llx    $die_margin
set core_lly    $die_margin
set core_urx    [expr {$die_margin + $core_width}]
set core_ury    [expr {$die_margin + $core_height}]
set die_urx     [expr {$core_urx + $die_margin}]
set die_ury     [expr {$core_ury + $die_margin}]

set sizes [open $reports/size.rpt w]
foreach channel [list stdout $sizes] {
  puts $channel [format "standard cells %.1f um2, %d memories %.1f um2" $cell_area [llength $memories] $macro_area]
  puts $channel [format "core %.3f x %.3f um (%.1f um2), utilization %.2f %%" $core_width $core_height \
    [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  puts $channel [format "die %.3f x %.3f um, margin %.2f um" $die_urx $die_ury $die_margin]
}
close $sizes

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# MEMORIES
# The kit puts every memory pin on the macro's left edge, on M4. Each macro's lower edge
# sits on the M4 pitch so that the pins meet the tracks, and the tables are mirrored.
proc down_to {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc up_to {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc memory_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# A memory stacked right on another has its lowest pin 0.048 um above the lower one's M4
# obstruction, where no wire can reach it. The stacks keep a gap of ten M4 pitches.

# Tables: a two-by-two block at the west edge, NCO k in column k mod 2. NCOs 2 and 3
# take the lower row: their mixers lie farthest east, and the phasor path into the
# mixer is the tightest one that leaves an NCO. In a row along the north edge NCO k
# stands in column k.
lassign [memory_size $table_macro] table_width table_height
set table_top  [down_to [expr {$core_ury - $table_height}] $macro_pin_pitch]
set table_step [up_to [expr {$table_width + $table_channel}] $site_width]
if {$table_arrangement eq "block"} {
  set table_columns [list $core_llx [expr {$core_llx + $table_step}]]
  set table_rows    [list [expr {$table_top - $table_height - $stack_gap}] $table_top]
} elseif {$table_arrangement eq "row"} {
  set table_columns {}
  for {set column 0} {$column < 4} {incr column} {
    lappend table_columns [expr {$core_llx + $column * $table_step}]
  }
} else {
  error "unknown table arrangement $table_arrangement"
}

# Delay line: column c of the 192-bit word stands in column c from the west, bank 0 in
# the north row, in a block flush with the north-east corner.
lassign [memory_size $delay_macro] delay_width delay_height
set delay_step    [up_to [expr {$delay_width + $delay_channel}] $site_width]
set delay_east    [expr {$core_urx - $delay_width}]
set delay_columns [list [expr {$delay_east - 2 * $delay_step}] [expr {$delay_east - $delay_step}] $delay_east]
set delay_top     [down_to [expr {$core_ury - $delay_height}] $macro_pin_pitch]
set delay_rows    [list $delay_top [expr {$delay_top - $delay_height - $stack_gap}]]

foreach inst $memories {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $table_macro && [regexp {g_nco\[([0-9]+)\]} $name -> nco]} {
    if {$table_arrangement eq "block"} {
      set x [lindex $table_columns [expr {$nco % 2}]]
      set y [lindex $table_rows [expr {1 - $nco / 2}]]
    } else {
      set x [lindex $table_columns $nco]
      set y $table_top
    }
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  } elseif {$master_name eq $delay_macro && [regexp {g_bank\[([0-9]+)\][./]g_column\[([0-9]+)\]} $name -> bank column]} {
    set x [lindex $delay_columns $column]
    set y [lindex $delay_rows $bank]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  } else {
    error "no place planned for memory $name ($master_name)"
  }
  set halo [expr {round($macro_halo * $dbu)}]
  $inst setHalo $halo $halo $halo $halo
}

# ROWS AND TAPS
# Row pieces shorter than the tap rule allows are dropped, which also empties the
# pin channels between the memories.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_piece
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PINS
set port_names {}
foreach port [get_ports *] {
  lappend port_names [get_name $port]
}
proc bus_bits {prefix} {
  set bits {}
  foreach name $::port_names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] && $bus eq $prefix} {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}
proc bus_indexes {pattern} {
  set found {}
  foreach name $::port_names {
    if {[regexp $pattern $name -> index]} {
      lappend found $index
    }
  }
  return [lsort -integer -unique $found]
}

# South: the carriers, then the terms, carrier- or term-major, I before Q, LSB first.
set carriers {}
foreach carrier [bus_indexes {^car([0-9]+)_valid$}] {
  lappend carriers {*}[bus_bits car${carrier}_i] {*}[bus_bits car${carrier}_q] car${carrier}_valid
}
set terms {}
foreach term [bus_indexes {^bas([0-9]+)_i\[}] {
  lappend terms {*}[bus_bits bas${term}_i] {*}[bus_bits bas${term}_q]
}
lappend terms bas_valid
set south [concat $carriers $terms]

# North: APB toward the tables, the clocks at the centre, then test. The APB chain's
# scan pins stand beside the APB pins.
set scan_pairs {}
foreach index [bus_indexes {^scan_in\[([0-9]+)\]$}] {
  lappend scan_pairs "scan_in\[$index\]" "scan_out\[$index\]"
}
set north [concat \
  [bus_bits apb_paddr] [bus_bits apb_pwdata] apb_psel apb_penable apb_pwrite \
  [bus_bits apb_prdata] apb_pready apb_pslverr apb_rst_n [lrange $scan_pairs end-1 end] \
  apb_clk core_clk core_rst_n test_mode scan_en [lrange $scan_pairs 0 end-2]]
foreach name $port_names {
  if {$name ni $south && $name ni $north} {
    error "port $name has no place on an edge"
  }
}

proc place_edge {names y left right pitch} {
  set track_pitch [um [[[ord::get_db_tech] findLayer $::pin_layer] getPitchX]]
  set count [llength $names]
  set pitch [expr {min($pitch, [down_to [expr {($right - $left) / ($count - 1)}] $track_pitch])}]
  set x [down_to [expr {($left + $right - ($count - 1) * $pitch) / 2.0}] $track_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# The carriers stand under the tables and the NCOs, so that the mixers between them stay
# short; the terms take the rest of the edge toward the output registers.
set carrier_end [expr {$core_llx + [llength $carriers] * $carrier_pin_pitch}]
place_edge $carriers 0 $core_llx $carrier_end $carrier_pin_pitch
place_edge $terms 0 $carrier_end $core_urx $term_pin_pitch

# The north pins stand between the table block and the delay-line block.
set north_left  [expr {[lindex $table_columns end] + $table_width + $macro_halo}]
set north_right [expr {[lindex $delay_columns 0] - $macro_halo}]
place_edge $north $die_ury $north_left $north_right $north_pin_pitch

# REPORTS
report_design_area
set placement [open $reports/memories.rpt w]
foreach inst $memories {
  set box [$inst getBBox]
  puts $placement [format "%-50s %-16s %-4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $placement
write_stage 2_floorplan
