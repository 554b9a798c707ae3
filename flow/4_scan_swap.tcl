source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports 4_scan_swap]
load_stage 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# SCAN NETS
set scan_enable [[$block findBTerm scan_en] getNet]
set ground      [$block findNet VSS]

proc reset_synchronizer {name} {
  foreach pattern $::reset_synchronizers {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

# FLOP SWAP
# Only plain rising-edge flops have a scan twin. Flops with an asynchronous set or reset
# keep their cells and stay off the chains.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set plain [regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]
  if {!$plain || [reset_synchronizer $name]} {
    if {[string match DFF* $master_name]} {
      lappend kept "$name $master_name"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable

  # SI sits on the ground net until the chains are stitched after global placement,
  # so that the placer sees no scan wiring.
  [$twin findITerm SI] connect $ground
  incr swapped
}
global_connect

# REPORTS
set report [open $reports/scan_swap.rpt w]
puts $report "swapped to scan flops: $swapped"
puts $report "flops left off the chains: [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "swapped $swapped flops, kept [llength $kept]"
report_design_area
write_stage 4_scan_swap
