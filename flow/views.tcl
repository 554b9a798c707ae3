source [file join [file dirname [info script]] corners.tcl]
set final_dir $build_dir/final
set ::clock_tree_built 1

set mode ""
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}

# Every view describes one mode, so the capture scenes that the flow adds must stay out.
if {[info exists ::env(CAPTURE_SDC_FILE)] && $::env(CAPTURE_SDC_FILE) ne ""} {
  error "the views are written with CAPTURE_SDC_FILE empty"
}

proc read_view {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_view {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

# The writers put a banner of their own ahead of the first statement. It is cut, so that a
# view written again from the same database equals the committed copy.
proc drop_banner {text first_statement} {
  set start [string first $first_statement $text]
  if {$start < 0} {
    error "no '$first_statement' in the written view"
  }
  set line_start [expr {[string last \n $text $start] + 1}]
  return [string range $text $line_start end]
}

if {$mode ne ""} {
  # MODE CONSTRAINTS
  # Both corners are loaded, and the parasitics are read ahead of the constraints, so that
  # each port budget refers to the register nearest the mean arrival of the routed tree.
  set reports [stage_reports views_$mode]
  read_db $build_dir/13_final.odb
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $reports/pimb.spef
  read_spef $reports/pimb.spef
  file delete $reports/pimb.spef
  read_modes

  set sdc_view $final_dir/pimb_$mode.sdc
  write_sdc -no_timestamp $sdc_view

  # The timer names the slow corner's library for the driving cell. The name is left out, so
  # that the file reads with either corner's libraries.
  set text [drop_banner [read_view $sdc_view] current_design]
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  write_view $sdc_view $text
  puts "mode $mode constraints [file tail $sdc_view]"

} else {
  set corner [lindex $corners 0]
  set reports [stage_reports views_$corner]

  # One corner a session: with both loaded, the fast model would take the slow corner's
  # clock to output, which hides hold at the top level.
  if {[llength $corners] != 1} {
    error "the views are written one corner a session: set CORNERS to slow or fast"
  }
  load_stage 13_final

  # TIED INPUTS
  if {$::views_tied_inputs eq "single"} {
    source $::env(VIEWS_TIMER_TCL)
  } elseif {$::views_tied_inputs ne "joint"} {
    error "unknown views_tied_inputs $::views_tied_inputs"
  }

  # PARASITICS
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $final_dir/pimb_$corner.spef
  read_spef $final_dir/pimb_$corner.spef

  # TIMING MODEL
  # The SDC of this session has no driving cells, which the model would count into every arc.
  set model_file $final_dir/pimb_$corner.lib
  write_timing_model -library_name pimb_$corner $model_file
  report_checks -path_delay min_max -group_path_count 5 -digits 1 > $reports/checks.rpt
  report_worst_slack -max
  report_worst_slack -min

  # MODEL AREA
  # The model writer gives the cells' area. The chip places the block by its outline, so the
  # model carries the die area instead.
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_area [expr {double([$die dx]) * [$die dy] / ($units * $units)}]
  set model [drop_banner [read_view $model_file] "library ("]
  if {![regsub {(cell \("pimb"\) \{\s*area : )[0-9.]+;} $model "\\1[format %.3f $die_area];" model]} {
    error "no area found in the cell group of $model_file"
  }
  write_view $model_file $model
  puts "model area [format %.1f $die_area] um2 (die)"
}
