source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(POWER_DEF)
set duty_file $::env(DUTY_FILE)
set report_file $::env(POWER_REPORT)
set clocked_share_override $::env(MEMORY_CLOCKED_SHARE)
set_thread_count $::env(THREADS)

# LIBRARIES
# Typical corner (0.70 V, 25 C). The memories have one typical view.
set typical_libs {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt library at TT, found [llength $found]"
    }
    lappend typical_libs {*}$found
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}

# LAYOUT
read_def $def_file

# CONSTRAINTS
# The clocks are propagated from the tree stage on and ideal before it, as in the flow.
set stage [file rootname [file tail $def_file]]
set stage_number [scan $stage %d]
if {$stage_number eq ""} {
  error "$def_file is not a numbered stage of the flow"
}
set clock_tree_built [expr {$stage_number >= 8}]
read_sdc $::env(SDC_FILE)

# PARASITICS
# Clock wires are estimated on M5 once the tree is built, as in the flow.
source $platform_dir/setRC.tcl
if {$clock_tree_built} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# DUTY
set window {}
set duty [dict create]
set stream [open $duty_file]
foreach line [split [read $stream] "\n"] {
  switch -- [lindex $line 0] {
    window { set window [lrange $line 1 2] }
    duty { dict set duty [lindex $line 1] [lrange $line 2 3] }
  }
}
close $stream

set memories [concat [get_cells -filter "ref_name == $table_macro" *] [get_cells -filter "ref_name == $delay_macro" *]]
if {[llength $memories] == 0} {
  error "no $table_macro or $delay_macro in $def_file"
}
if {[llength $memories] != [dict size $duty]} {
  error "[llength $memories] memories in the layout, [dict size $duty] in $duty_file"
}

# MEMORY CLOCK TRACE
# From a memory's clock pin back through buffers and inverters to the first other cell, which
# is the memory's clock gate, or to the clock port when the memory has none.
proc trace_clock {pin} {
  set branch [list $pin]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return [list {} $branch]
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    lappend branch $driver
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return [list $cell $branch]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    lappend branch $pin
  }
}

# CLOCKED SHARES
# A memory behind a gate is clocked in the cycles in which its enable is high; one without a
# gate is clocked in every cycle. A branch pin shared by several memories takes the largest share.
set memory_rows {}
set branch_shares [dict create]
foreach memory $memories {
  set name [get_full_name $memory]
  set matches {}
  foreach path [dict keys $duty] {
    if {[string equal [string range $path end-[string length $name] end] ".$name"]} {
      lappend matches $path
    }
  }
  if {[llength $matches] != 1} {
    error "$name matches [llength $matches] lines of $duty_file"
  }
  lassign [dict get $duty [lindex $matches 0]] enabled cycles

  set clock_pin [get_pins -of_objects $memory -filter "name == clk"]
  lassign [trace_clock $clock_pin] gate branch
  if {$clocked_share_override ne ""} {
    set share $clocked_share_override
  } elseif {$gate ne ""} {
    set share [expr {double($enabled) / $cycles}]
  } else {
    set share 1.0
  }
  set gate_name [expr {$gate eq "" ? "none" : [get_full_name $gate]}]
  lappend memory_rows [list $memory $name [get_property $memory ref_name] $gate_name $enabled $cycles $share]

  foreach pin $branch {
    if {![dict exists $branch_shares $pin] || [dict get $branch_shares $pin] < $share} {
      dict set branch_shares $pin $share
    }
  }
}

# ACTIVITY
# Every data net toggles 0.1 times a core cycle with a duty of 0.5, and the clocks run at
# their frequency. The activity is set pin by pin, because a global activity would also
# override the memory clock pins set below. Propagation from the inputs alone was not used:
# it adds up the densities through the multipliers' adder trees, and gave about ten times the
# combinational power that the sign-off measured on release 1.1. A register clock gate takes
# its enable at the default duty, so its clock runs in about half of the cycles.
set default_activity 0.1
set data_drivers {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend data_drivers $pin
  }
}
set_power_activity -input -activity $default_activity -duty 0.5 -clock core_clk
set_power_activity -pins $data_drivers -activity $default_activity -duty 0.5 -clock core_clk

# Resets are held through the traffic window.
set_power_activity -input_ports [get_ports {core_rst_n apb_rst_n}] -activity 0 -duty 1

# A gated clock has two edges in each clocked cycle.
dict for {pin share} $branch_shares {
  set_power_activity -pins $pin -activity [expr {2.0 * $share}] -duty [expr {0.5 * $share}] -clock core_clk
}

# POWER
report_power
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  error "unexpected power list of [llength $power] values"
}
set groups {total sequential combinational clock memories pad}
set group_power [dict create]
foreach group $groups {
  set first [expr {4 * [lsearch $groups $group]}]
  dict set group_power $group [lmap value [lrange $power $first [expr {$first + 3}]] { expr {1e3 * $value} }]
}

# The activity that the timer kept at each memory clock pin must be the one set above.
set core_period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
foreach row $memory_rows {
  lassign $row memory name master gate_name enabled cycles share
  set activity [get_property [get_pins -of_objects $memory -filter "name == clk"] activity]
  set edges [expr {[lindex $activity 0] * $core_period}]
  if {abs($edges - 2.0 * $share) > 0.01} {
    error "$name/clk toggles [format %.3f $edges] times a cycle, expected [format %.3f [expr {2.0 * $share}]]"
  }
}

# SPECIFICATION MACRO ESTIMATE
# The sign-off adds the specification's figure for each macro at 1 GHz to the Liberty's.
set macro_estimate_mw [dict create $table_macro 2.0 $delay_macro 3.0]
set specification_mw 0.0
foreach row $memory_rows {
  set specification_mw [expr {$specification_mw + [dict get $macro_estimate_mw [lindex $row 2]]}]
}

# REPORT
set stream [open $report_file w]
puts $stream "layout $def_file"
puts $stream "corner TT (0.70 V, 25 C), memories at their typical view, placement parasitics"
puts $stream "clocks [expr {$clock_tree_built ? {propagated through the tree} : {ideal}}]"
puts $stream "activity: data nets $default_activity per core cycle with duty 0.5, resets held, clocks at their frequency,"
puts $stream "  register clock gates with their enables at duty 0.5"
if {$clocked_share_override ne ""} {
  puts $stream "memory clocks: every memory clocked in a share of $clocked_share_override of the cycles"
} else {
  puts $stream "memory clocks: gated memories clocked in their enabled cycles of $duty_file (window [join $window { to }] ns)"
}
puts $stream ""
puts $stream [format "%-52s %-16s %-42s %8s %8s %7s %9s" memory master gate enabled cycles clocked "power mW"]
foreach row $memory_rows {
  lassign $row memory name master gate_name enabled cycles share
  set memory_mw [expr {1e3 * [lindex [sta::instance_power $memory [sta::cmd_scene]] 3]}]
  puts $stream [format "%-52s %-16s %-42s %8d %8d %7.3f %9.3f" $name $master $gate_name $enabled $cycles $share $memory_mw]
}
puts $stream ""
puts $stream [format "%-16s %10s %10s %10s %10s" group internal switching leakage "total mW"]
foreach group {memories sequential combinational clock total} {
  puts $stream [format "%-16s %10.3f %10.3f %10.3f %10.3f" $group {*}[dict get $group_power $group]]
}
set memories_mw [lindex [dict get $group_power memories] 3]
set total_mw [lindex [dict get $group_power total] 3]
puts $stream ""
puts $stream [format "%-32s %10.3f mW" "memories alone" $memories_mw]
puts $stream [format "%-32s %10.3f mW  (the sign-off adds it at every share)" "specification macro estimate" $specification_mw]
puts $stream [format "%-32s %10.3f mW" "total with the macro estimate" [expr {$total_mw + $specification_mw}]]
close $stream

puts [format "power %s: total %.3f mW, memories %.3f mW, sequential %.3f mW, combinational %.3f mW, clock %.3f mW" \
  $stage $total_mw $memories_mw [lindex [dict get $group_power sequential] 3] \
  [lindex [dict get $group_power combinational] 3] [lindex [dict get $group_power clock] 3]]
