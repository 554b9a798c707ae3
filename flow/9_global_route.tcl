source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] route_checks.tcl]
set reports [stage_reports 9_global_route]
set ::clock_tree_built 1
load_stage 8_cts

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# The router writes a congestion report only for a route that ends with overflow, so reports
# of earlier runs are removed first.
file delete {*}[glob -nocomplain $reports/congestion*.rpt]
global_route -congestion_report_file $reports/congestion.rpt -verbose
check_overflow $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage 9_global_route_before [stage_reports 9_global_route/before]

# REPAIR
# The routes bring detours and layers that the placement estimate did not see, so limits,
# setup and hold are repaired once more and the touched nets routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $global_route_setup_margin
repair_hold $global_route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# FINAL ROUTE
# The incremental routes report no overflow of their own, so the guides come from a whole new
# route, which must end with none.
global_route -congestion_report_file $reports/congestion_final.rpt -verbose
check_overflow $reports/congestion_final.rpt
write_stage 9_global_route

# REPORTS
estimate_parasitics -global_routing
report_stage 9_global_route $reports
report_wire_length -summary -global_route
