source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports 7_detail_place]
load_stage 6_scan_stitch

# SPARE CELLS
if {[llength $spare_group] > 0} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# ROUTING CAPACITY
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR
# Slew, load and fanout limits, the new chain nets included, before legalization.
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
# The placer's own repair leaves some buffers of memory pins in the row-free channels,
# and legalization moves them out by up to 40 um. A second repair mends the slews of
# those nets, and a second legalization places what it adds.
detailed_placement
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 7_detail_place

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_worst_slack -max
report_tns

set summary [open $reports/slack_by_group.rpt w]
foreach group {core_clk apb_clk asynchronous} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "%-14s worst %9.1f ps  total negative %10.1f ps  failing endpoints %d" $group $worst $total $failing]
  puts $line
  puts $summary $line
}
close $summary

# Start and end of the worst paths with their places, to see how far they run.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc place_of {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set box [[$block findBTerm $pin_name] getBBox]
  } else {
    set box [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] getBBox]
  }
  return [format "(%.1f, %.1f)" [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}
set report [open $reports/worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $report [format "%8.1f  %-50s %-18s -> %-50s %s" [get_property $path slack] \
    $start [place_of $start] $end [place_of $end]]
}
close $report

# AREA AND CONGESTION
report_design_area
report_cell_usage > $reports/cells.rpt

# A global route of the placed cells, for its congestion figures only; the stage's
# database was written before it.
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
report_wire_length -summary -global_route
