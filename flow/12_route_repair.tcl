source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports [stage_reports 12_route_repair]
set ::clock_tree_built 1
load_stage 11_detail_route

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
# The global-route estimates read hold at the fast corner up to 4 ps better than the
# extracted wires did. This last repair works from the routed stage's extraction, and the
# nets that it changes are timed from estimates until they are routed and extracted.
read_spef $build_dir/11_detail_route.spef
report_stage 12_route_repair_before [stage_reports 12_route_repair/before]

# REPAIR
# Only a miss at the routed stage opens the layout again: the repair pads ends that meet
# narrowly too, and a new route moves wires that were sound.
set setup_missed [expr {[worst_slack -max -corner slow] < $route_setup_margin}]
set hold_missed  [expr {[worst_slack -min] < $route_hold_margin}]
puts "routed stage: setup [expr {$setup_missed ? "missed" : "met"}], hold [expr {$hold_missed ? "missed" : "met"}]"
if {$setup_missed || $hold_missed} {
  remove_fillers
  global_route -start_incremental
  if {$setup_missed} {
    repair_timing -setup -setup_margin $route_setup_margin
  }
  if {$hold_missed} {
    repair_hold $route_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations [detailed_route_num_drvs]
  set summary [open $reports/violations.rpt w]
  puts $summary "router violations: $violations"
  close $summary
  puts "router violations: $violations"
}
write_stage 12_route_repair

# REPORTS
if {$setup_missed || $hold_missed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/12_route_repair.spef
  read_spef $build_dir/12_route_repair.spef
} else {
  file copy -force $build_dir/11_detail_route.spef $build_dir/12_route_repair.spef
}
report_stage 12_route_repair $reports
