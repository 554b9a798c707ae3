# BUILD FOLDER
set build_folder build/low

# CELLS
# The kit's delay cells, in LVT, serve the hold repair.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# CLOCK TREE AND SCAN
set scan_order leaf
set clock_roots_at_ports {core_clk apb_clk}

# Each memory clock gate joins a register tree buffer of height 2, and the memories' own
# buffers stand behind the gate, so that a memory is clocked at its registers' depth.
set memory_gate_join_height 2

# PLACEMENT
# The multiplier array crosses an M5 strap at x = 115.5 um, whose vias take horizontal tracks in
# one gcell column. At the placer's own aim the first global route of the swap-control repair
# ended one or two tracks over the adjusted capacity there on five or six edges, so cells swell
# from 90 % of the capacity.
set routability_target 0.9

# TIMING REPAIR
# The speed grade's router read its APB inputs' hold 3 ps better than the sign-off did, so the
# margin after routing is 3 ps above the others'.
set hold_repair missed
set route_hold_margin 16

# TIMER
# Every stage and the views time tied inputs one by one, as the sign-off does.
set tied_inputs       single
set views_tied_inputs single

# SPARE CELLS
# Groups in a grid of ten columns and six rows over the standard-cell area, each with two NAND2,
# two NOR2, two inverters, two buffers, an AO22, an OAI22 and two flops, and a tie cell for
# their inputs.
set spare_group {
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  INVx2_ASAP7_75t_L   2
  BUFx2_ASAP7_75t_L   2
  AO22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L 1
  DFFHQNx1_ASAP7_75t_L 2
}
set spare_grid {10 6}
