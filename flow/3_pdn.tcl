source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports 3_pdn]
load_stage 2_floorplan

# SUPPLIES
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins; the chip's M8 straps land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Generated V6 arrays put the cuts 34 nm apart where the rules ask for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# MEMORY GRID
# The memories bring their supplies on M4 bars across the whole macro; denser M5
# straps pick them up and hand over to the core grid's M6.
define_pdn_grid -name memories -macro -cells [list $table_macro $delay_macro] \
  -voltage_domains CORE -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $memory_m5_pitch -offset [expr {$memory_m5_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/$net.grid.rpt
}
write_stage 3_pdn
