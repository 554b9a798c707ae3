source [file join [file dirname [info script]] corners.tcl]
set corner [lindex $corners 0]
set reports [stage_reports views_$corner]
set final_dir $build_dir/final
set ::clock_tree_built 1

# One corner a session: with both loaded, the fast model would take the slow corner's
# clock to output, which hides hold at the top level.
if {[llength $corners] != 1} {
  error "the views are written one corner a session: set CORNERS to slow or fast"
}
load_stage 13_final

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/pimb_$corner.spef
read_spef $final_dir/pimb_$corner.spef

# TIMING MODEL
# The SDC of this session has no driving cells, which the model would count into every arc.
write_timing_model -library_name pimb_$corner $final_dir/pimb_$corner.lib
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $reports/checks.rpt
report_worst_slack -max
report_worst_slack -min

# MODEL AREA
# The model writer gives the cells' area. The chip places the block by its outline, so the
# model carries the die area instead.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / ($units * $units)}]
set model_file $final_dir/pimb_$corner.lib
set stream [open $model_file r]
set model [read $stream]
close $stream
if {![regsub {(cell \("pimb"\) \{\s*area : )[0-9.]+;} $model "\\1[format %.3f $die_area];" model]} {
  error "no area found in the cell group of $model_file"
}
set stream [open $model_file w]
puts -nonewline $stream $model
close $stream
puts "model area [format %.1f $die_area] um2 (die)"
