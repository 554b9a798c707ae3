source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] fill.tcl]
set reports [stage_reports 2_repair]
set ::clock_tree_built 1
load_stage 1_patch

# SETTINGS
# The margins of the 1.0 routed repair.
set setup_margin 0              ;# ps
set hold_margin  13             ;# ps

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# START CELLS
# Every cell of the 1.0 layout keeps its cell and its place. Repair may add buffers and
# resize the patch's own cells.
set block [ord::get_db_block]
set patch_cells [dict create]
set stream [open $build_dir/1_patch.added r]
foreach name [split [string trim [read $stream]] \n] {
  dict set patch_cells $name 1
}
close $stream

set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend start_cells [$inst getName]
  }
}
set_dont_touch [get_cells $start_cells]

# EXTRACTED TIMING
read_spef $build_dir/1_patch.spef
report_stage 2_repair_before [stage_reports 2_repair/before]

# REPAIR
# Start cells are locked before the repair, which otherwise nudges neighbours of the
# cells that it inserts or resizes. The patch's cells may grow, so they are legalized
# again with the new buffers.
set locked {}
set start [dict create]
foreach name $start_cells {
  dict set start $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set fill [take_out_fill]
global_route -start_incremental

# The patch's cells come at the sizes that synthesis chose without wires. Setup is
# repaired first: slew repair ahead of it left 53 endpoints up to 126 ps short, which the
# setup repair then did not mend. Slew and capacitance follow with a fifth of each limit in
# hand, because the rerouted APB nets came out 7% over the slew limit at sign-off while the
# estimate here found one pin over. Hold comes last.
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin 20 -cap_margin 20

# Hold is repaired only at the ends under the margin: 7 on this patch, against thousands of
# 1.0 paths that meet it with little to spare and must keep their wires. The router's own
# form of that repair is a hook of the tools (ECO_HOLD_REPAIR_TCL); without one, the plain
# command runs.
if {[info exists ::env(ECO_HOLD_REPAIR_TCL)] && $::env(ECO_HOLD_REPAIR_TCL) ne ""} {
  source $::env(ECO_HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $hold_margin
}

set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [put_back_fill $fill $moved ECO_REPAIR_FILL_] fill_restored fill_lost
puts "fill put back: $fill_restored of [llength $fill]"
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
set summary [open $reports/violations.rpt w]
puts $summary "router violations: $violations"
puts $summary "repair cells added: [expr {[llength $moved] - [dict size $patch_cells]}]"
close $summary
puts "router violations: $violations"
write_stage 12_route_repair

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_route_repair.spef
read_spef $build_dir/12_route_repair.spef
report_stage 12_route_repair $reports
