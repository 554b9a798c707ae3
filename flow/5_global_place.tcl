source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports 5_global_place]
load_stage 4_scan_swap

# ROUTING CAPACITY
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The multiplier array carries about 1,000 pins in 25 um2. With timing alone the global route
# left edges over capacity there, so the placer also swells cells where routes crowd.
set padding {}
if {$global_padding > 0} {
  set padding [list -pad_left $global_padding -pad_right $global_padding]
}
set routability {}
if {$routability_target ne {}} {
  set routability [list -routability_target_rc_metric $routability_target]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$padding {*}$routability
global_connect

# CONSTRAINT CHECKS
# Every endpoint constrained, every register clocked, no combinational loop.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_wns
report_tns
write_stage 5_global_place
