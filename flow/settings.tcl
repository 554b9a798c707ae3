# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set table_macro  fakeram7_256x32
set delay_macro  fakeram_256x64
set macro_lefs   [list $platform_dir/lef/$table_macro.lef $platform_dir/lef/$delay_macro.lef]

# LIBRARIES
# Slow corner only, up to placement. LVT comes first for the units.
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macro_libs [list $platform_dir/lib/NLDM/$table_macro.lib $platform_dir/lib/NLDM/$delay_macro.lib]

# CELLS
# Falling-edge flops, latches and DFFHQx4 have no scan twin. The fractional sizes are
# barred for pin access, as in synthesis. A layout may free some of them for hold repair
# alone (hold_cells).
set dont_use_cells {DFFHQx4_* DFFL* SDFL* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells     {}
set site_name  asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# ROUTING LAYERS
# Nothing of ours goes above M7, where the chip's M8 and M9 carry power.
set signal_layers M2-M7
set clock_layers  M4-M7
set pin_layer     M5

# Global routing keeps back half of M2, which shares the rows with the rails and gives
# the cells their pin access, a third of M3 for the vias up from those pins, and a fifth
# above. The router deducts the supply straps by itself.
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.20 M7 0.20}

# The settings below are those of the release 1.0 layout. Another layout names a file of its
# own in LAYOUT_SETTINGS, which is read after them and sets only what differs.

# BUILD FOLDER
# Make reads this line of a layout's file to find the folder that the layout builds in.
set build_folder build/pimb

# OUTLINE
# Frozen at RTL freeze: 46% utilization at 1.6:1 on the four-multiplier netlist gave 485 rows
# of 3,880 sites.
set core_width         209.52
set core_height        130.95
set die_margin         2.16     ;# eight rows around the core for the pin stubs
set row_height         0.27
set site_width         0.054

# MEMORY PLACES
# Tables two by two at the west edge (block), or in one row along the north edge (row).
set table_arrangement  block
set macro_pin_pitch    0.048    ;# M4 pitch, on which the memory pins sit
set macro_halo         2.0
set table_channel      10.0
set delay_channel      10.0
set stack_gap          0.48     ;# ten M4 pitches between stacked memories
set tap_distance       25.0     ;# the well rule allows 30 um
set least_row_piece    14.0

# PINS
set carrier_pin_pitch  0.432    ;# nine M5 tracks
set term_pin_pitch     0.720    ;# fifteen M5 tracks
set north_pin_pitch    0.768

# POWER GRID
# The rails follow the rows on M1 and M2. M5 and M6 straps pair VDD and VSS at 10.8 um;
# the M7 pairs at 21.6 um are the block's supply pins. Over the memories M5 straps stand
# every 2.88 um to pick up their M4 supply bars.
set rail_width       0.018
set m5_strap_width   0.120
set m5_strap_spacing 0.072
set m5_strap_pitch   10.8
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   10.8
set m7_strap_width   0.544
set m7_strap_spacing 0.384
set m7_strap_pitch   21.6
set memory_m5_pitch  2.88
set memory_halo      2.0
set v6_cut_pitch     {0.080 0.080}

# PLACEMENT
# Detailed placement pads the masters of place_padding, each pattern with its left and right
# padding in sites.
set place_density  0.60
set global_padding 0            ;# sites on each side of every cell, in global placement
set routability_target {}       ;# routing demand over capacity at which global placement swells cells; empty keeps the placer's own
set place_padding  {}

# SCAN
# The constraints give chains 0 to 14 to core_clk and chain 15 to apb_clk. The reset
# synchronizers stay off the chains; test_mode bypasses them. A chain runs through its
# stripe by location; with scan_order leaf, each chain's flops are grouped by clock leaf once
# the tree is built, so that most hops stay within one leaf.
set reset_synchronizers {u_apb_reset?* u_core_reset?u_sync?*}
set chains_by_clock {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} apb_clk {15}}
set synchronizer_first_stages {*_sync?meta*}
set scan_order location

# CLOCK TREE
# LVT buffers only: inverters would make the hand-over of the memory clocks
# depend on the polarity of the branch.
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root     BUFx12f_ASAP7_75t_L
set leaf_registers 24           ;# registers on one leaf buffer
set leaf_diameter  20           ;# um
set clock_slew     60           ;# ps at the register clock pins
set skew_limit     40           ;# ps from the earliest to the latest register of a clock
set port_buffer    BUFx4_ASAP7_75t_L
set memory_buffer  BUFx12f_ASAP7_75t_L
set memory_join_height 3        ;# height above the registers of the tree buffer that drives a memory's buffer
set memory_gate_join_height 0   ;# that of a memory clock gate's tree buffer; 0 leaves such gates on the clock
set clock_roots_at_ports {}  ;# clocks whose first tree buffer moves to the port
set scan_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set scan_fanouts   {32 16 16}   ;# loads per buffer, from the scan flops up

# SPARE CELLS
# A layout may place groups of spare cells after global placement: the masters of one group
# with their counts, and the columns and rows of groups. The default places none.
set spare_group  {}
set spare_grid   {0 0}
set spare_prefix spare_

# TIMING REPAIR
# Margins in ps for the repair after the tree, at global route and after routing. The hold
# repair pads every end that it reaches (all), or only the ends under the margin (missed).
set cts_setup_margin   10
set cts_hold_margin    12
set memory_hold_margin 35       ;# at the memory input pins, after the tree
set global_route_setup_margin 5
set global_route_hold_margin  15
set route_setup_margin 0
set route_hold_margin  13
set hold_repair        all

# TIMER
# A cell whose inputs share one net: the router's timer takes those inputs as switching
# together (joint), its default, or one by one (single), as the sign-off's timer does. single
# is the tools folder's hook, in every stage (tied_inputs) or in the views alone.
set tied_inputs       joint
set views_tied_inputs joint

# FLOORPLAN CHECK
set check_utilization 46.0      ;# percent at the floorplan
set check_channel     9.5       ;# um between memory columns

# LAYOUT
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
