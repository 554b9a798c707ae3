source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(LEAKAGE_CORNER)
set def_file $::env(LEAKAGE_DEF)
set report_file $::env(LEAKAGE_REPORT)
set_thread_count $::env(THREADS)

set conditions [dict create SS {0.63 V, 100 C} TT {0.70 V, 25 C} FF {0.77 V, 0 C}]
if {![dict exists $conditions $corner]} {
  error "LEAKAGE_CORNER is SS, TT or FF, not '$corner'"
}

# LIBRARIES
# The memories have one typical view, which every corner reads.
set corner_libs {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt library at $corner, found [llength $found]"
    }
    lappend corner_libs {*}$found
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}

# LAYOUT
read_def $def_file

# Taps, fill and decaps have no Liberty view in the kit. Every other master must have one,
# or its leakage would be left out without a word.
set checked [dict create]
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical_count
    continue
  }
  if {![dict exists $checked $master]} {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      error "no Liberty cell for $master at $corner"
    }
    dict set checked $master 1
  }
}

# POWER
# No activity is read. Only the leakage of each group is reported, because it does not
# depend on activity.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  error "unexpected power list of [llength $power] values"
}
set groups {total sequential combinational clock memories pad}
set leakage [dict create]
foreach group $groups {
  dict set leakage $group [expr {1e3 * [lindex $power [expr {4 * [lsearch $groups $group] + 2}]]}]
}
set cells_mw [expr {[dict get $leakage sequential] + [dict get $leakage combinational] + [dict get $leakage clock]}]

set stream [open $report_file w]
puts $stream "layout $def_file"
puts $stream "corner $corner ([dict get $conditions $corner]), memories at their typical view"
puts $stream "masters with Liberty [dict size $checked], physical-only instances $physical_count"
foreach group [lrange $groups 1 end] {
  puts $stream [format "%-16s %10.4f mW" $group [dict get $leakage $group]]
}
set line [format "leakage %s (%s)  standard cells %.3f mW  memories %.3f mW  total %.3f mW" \
  $corner [dict get $conditions $corner] $cells_mw [dict get $leakage memories] [dict get $leakage total]]
puts $stream $line
close $stream
puts $line
