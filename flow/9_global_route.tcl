source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set reports [stage_reports 9_global_route]
set ::clock_tree_built 1
load_stage 8_cts

# SETTINGS
set setup_margin 5              ;# ps
set hold_margin  15             ;# ps

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# A route that overflows stops the stage, so that detailed routing starts only from a
# clean global route. The router writes a congestion report only for a route that ends with
# overflow, so reports of earlier runs are removed first.
file delete {*}[glob -nocomplain $reports/congestion*.rpt]
global_route -congestion_report_file $reports/congestion.rpt -verbose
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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# FINAL ROUTE
# An incremental route accepts the overflow that it leaves, which once gave detailed routing
# two gcell edges over capacity. The guides come from a whole new route, which stops the stage
# on any overflow.
global_route -congestion_report_file $reports/congestion_final.rpt -verbose
write_stage 9_global_route

# REPORTS
estimate_parasitics -global_routing
report_stage 9_global_route $reports
report_wire_length -summary -global_route
