set signoff_dir [file normalize $::env(CROSSBAR_SIGNOFF)]
set out_dir     [file normalize $::env(CROSSBAR_OUT)]
set mode        func
set corner      SS
set_thread_count $::env(THREADS)
file mkdir $out_dir

# SIGN-OFF SETUP
# The timing session of the sign-off names its libraries, layout and parasitics. They are
# read here as it reads them, with the constraints as it resolved them (effective.sdc).
set session_dir $signoff_dir/timing/$mode/$corner
set stream [open $session_dir/sta.tcl r]
set session [read $stream]
close $stream

set settings [interp create -safe]
$settings eval {namespace eval ::so {}}
foreach name {here odb libs spef} {
  if {![regexp -line "^set ::so::$name .*\$" $session line]} {
    error "no ::so::$name in $session_dir/sta.tcl"
  }
  $settings eval $line
}

# The session may have been copied out of the sign-off's folder, so its paths are moved along.
set original_dir [file dirname [file dirname [file dirname [$settings eval {set ::so::here}]]]]
proc moved {path} {
  if {[string first $::original_dir/ $path] == 0} {
    return $::signoff_dir[string range $path [string length $::original_dir] end]
  }
  return $path
}
set odb_file  [moved [$settings eval {set ::so::odb}]]
set spef_file [moved [$settings eval {set ::so::spef}]]
set libraries [lmap lib [$settings eval {set ::so::libs}] { moved $lib }]
interp delete $settings

suppress_message STA 1212
foreach lib $libraries {
  read_liberty $lib
}
read_db $odb_file

# The resolved constraints are written in ns and fF.
set_cmd_units -time ns -capacitance fF
read_sdc $session_dir/effective.sdc
read_spef $spef_file
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps -capacitance fF

set summary [open $out_dir/summary.txt w]
puts $summary "layout $odb_file"
puts $summary "parasitics $spef_file"
puts $summary "constraints $session_dir/effective.sdc"
puts $summary [format "whole design, %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

# REGISTERS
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
set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set multiplier {^u_datapath\.u_rank_%s\.g_multiplier\[[0-9]+\]\.u_multiplier\.}

set rank_a_products [pins_matching $clock_pins [format $multiplier a]product_\[iq\]\\\[]
set rank_b_products [pins_matching $clock_pins [format $multiplier b]product_\[iq\]\\\[]
set level0_holds    [pins_matching $clock_pins {^u_datapath\.g_level0_hold\[[0-9]+\]\..*hold_[iq]\[}]
set level1_holds    [pins_matching $clock_pins {^u_datapath\.g_level1_hold\[[0-9]+\]\..*hold_[iq]\[}]
set rank_a_operands [pins_matching $data_pins [format $multiplier a]\[ab\]_\[iq\]\\\[.*/D\$]
set rank_b_operands [pins_matching $data_pins [format $multiplier b]\[ab\]_\[iq\]\\\[.*/D\$]

# TRANSFERS
# Each group is searched for every endpoint it reaches. A path under a max-delay exception
# or with no clock check would show here, and a false path would leave endpoints out.
set transfers [list \
  "rank A products, crossbar B, rank B operands" $rank_a_products $rank_b_operands \
  "rank B products, crossbar A, rank A operands" $rank_b_products $rank_a_operands \
  "level 0 product holds, crossbar A, rank A operands" $level0_holds $rank_a_operands \
  "level 1 product holds, crossbar B, rank B operands" $level1_holds $rank_b_operands]

# The capture edge of a setup check, counted in periods from the launch edge, is its required
# time less the capture clock's latency, rounded. A multicycle path would show 2 or more.
set period [expr {1e-12 * [get_property [get_clocks core_clk] period]}]

puts $summary ""
puts $summary [format "%-52s %9s %9s %12s %12s %9s %9s" transfer endpoints operands "setup (ps)" "hold (ps)" \
  "cycles" "excepted"]
foreach {name from to} $transfers {
  set cycles {}
  set excepted 0

  # Path ends belong to the search that found them, so each search is read out at once.
  foreach delay {max min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1]
    set count($delay) [llength $ends]
    set worst($delay) Inf
    foreach end $ends {
      set slack [expr {1e12 * [$end slack]}]
      set end_required [$end data_required_time]
      set end_latency  [$end target_clk_delay]
      if {$slack < $worst($delay)} {
        set worst($delay) $slack
      }
      if {[$end is_path_delay] || [$end is_unconstrained] || ![$end is_check]} {
        incr excepted
      }
      if {$delay eq "max"} {
        lappend cycles [format %.0f [expr {($end_required - $end_latency) / $period}]]
      }
    }
  }
  puts $summary [format "%-52s %9d %9d %12.1f %12.1f %9s %9d" $name $count(max) [llength $to] \
    $worst(max) $worst(min) [join [lsort -unique $cycles] ,] $excepted]
}
close $summary

# EXCERPT
set excerpt $out_dir/setup_paths.rpt
file delete $excerpt
foreach {name from to} [lrange $transfers 0 5] {
  report_checks -from $from -to $to -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format summary -digits 1 >> $excerpt
}
report_checks -from $rank_a_products -to $rank_b_operands -path_delay max -group_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $excerpt
report_checks -from $rank_b_products -to $rank_a_operands -path_delay max -group_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $excerpt

# EXCEPTIONS
# Every path exception of every mode and corner, as the sign-off resolved it.
set exceptions [open $out_dir/exceptions.txt w]
foreach session [lsort [glob $signoff_dir/timing/*/*/effective.sdc]] {
  set stream [open $session r]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set label [join [lrange [file split $session] end-2 end-1] /]
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s} $line -> command]} {
      puts $exceptions "$label\t[regsub -all {\s+} $line { }]"
      incr found
    }
  }
  puts "$label: $found exceptions"
}
close $exceptions

puts [exec cat $out_dir/summary.txt]
