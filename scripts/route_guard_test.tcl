source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow route_checks.tcl]
set ::clock_tree_built 1
load_stage 9_global_route

# CROWDED ROUTE
# Nine tenths of every layer held back leaves edges over their adjusted capacity with free
# tracks, which the router accepts and the stage's check must refuse.
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.9
}
set report $::env(GUARD_REPORT)
file delete $report
global_route -congestion_report_file $report
if {[catch {check_overflow $report} message]} {
  puts "refused: $message"
} else {
  error "the overflow check passed a crowded route"
}
