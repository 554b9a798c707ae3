# Setup slack and length of the crossbar transfers on a stage database of the flow, to compare
# floorplans at placement and global route. STAGE names the stage in BUILD_DIR; CROSSBAR_OUT
# names the report. Lengths are from the launching to the capturing register, in x plus y.
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built [expr {[string match 7_* $::env(STAGE)] ? 0 : 1}]
load_stage $::env(STAGE)
if {[string match 7_* $::env(STAGE)] || [string match 8_* $::env(STAGE)]} {
  estimate_parasitics -placement
  set estimate placement
} else {
  estimate_parasitics -global_routing
  set estimate "global route"
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc pins_matching {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    error "no pin matches $pattern"
  }
  return $found
}

proc place_of {pin} {
  set name [get_full_name $pin]
  set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set multiplier {^u_datapath\.u_rank_%s\.g_multiplier\[[0-9]+\]\.u_multiplier\.}
set rank_a_products [pins_matching $clock_pins [format $multiplier a]product_\[iq\]\\\[]
set rank_b_products [pins_matching $clock_pins [format $multiplier b]product_\[iq\]\\\[]
set rank_a_operands [pins_matching $data_pins [format $multiplier a]\[ab\]_\[iq\]\\\[.*/D\$]
set rank_b_operands [pins_matching $data_pins [format $multiplier b]\[ab\]_\[iq\]\\\[.*/D\$]

set report [open $::env(CROSSBAR_OUT) w]
set line [format "%s, %s estimate: setup %.1f ps at SS, hold %.1f ps" $::env(STAGE) $estimate \
  [worst_slack -max -corner slow] [worst_slack -min]]
puts $line
puts $report $line
puts $report [format "%-40s %9s %11s %11s %11s" transfer endpoints "setup (ps)" "mean (um)" "longest (um)"]
foreach {name from to} [list \
  "rank A products to rank B operands" $rank_a_products $rank_b_operands \
  "rank B products to rank A operands" $rank_b_products $rank_a_operands] {
  set worst Inf
  set total 0.0
  set longest 0.0
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
    lassign [place_of [get_property $path startpoint]] x0 y0
    lassign [place_of [get_property $path endpoint]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  set line [format "%-40s %9d %11.1f %11.1f %11.1f" $name [llength $paths] $worst \
    [expr {$total / max(1, [llength $paths])}] $longest]
  puts $line
  puts $report $line
}
close $report
