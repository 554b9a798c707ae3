source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports [stage_reports 13_final]
set ::clock_tree_built 1
load_stage 12_route_repair

# CHECKS
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/$net.grid.rpt
}
drt::check_drc -output_file $reports/drc.rpt

# DATABASE
write_stage 13_final
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/pimb.def

# HAND-OFF VIEWS
# The netlist leaves out taps, fill and decaps. The constraints of each mode are written by
# the views target, each in a session of its own.
write_verilog -remove_cells [concat $tap_master $fill_cells] $final_dir/pimb.v

# Each layer that the block uses is obstructed over the whole outline, pins included, so that
# the chip routes nothing through the block below M8. The writer's banner ahead of VERSION is
# cut, so that an abstract written again from the same database equals the committed copy.
write_abstract_lef -bloat_occupied_layers $final_dir/pimb.lef
set stream [open $final_dir/pimb.lef r]
set abstract [read $stream]
close $stream
set start [string first VERSION $abstract]
if {$start < 0} {
  error "no VERSION statement in $final_dir/pimb.lef"
}
set stream [open $final_dir/pimb.lef w]
puts -nonewline $stream [string range $abstract $start end]
close $stream

# REPORTS
read_spef $build_dir/12_route_repair.spef
report_stage 13_final $reports
