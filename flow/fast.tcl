# BUILD FOLDER
set build_folder build/fast

# CELLS
# The kit's delay cells, in LVT, serve the hold repair.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# CLOCK TREE AND SCAN
# The tree builder spends skew on the NCO correction, with the table words early and the
# phasors late, and the core tree spreads over some 65 ps at SS. The sign-off bounds the
# registers on port paths to 30 ps from the mean on its own.
set scan_order leaf
set clock_roots_at_ports {core_clk apb_clk}
set skew_limit 70

# PLACEMENT
# The multiplier array crosses an M5 strap at x = 115.5 um, whose vias take horizontal tracks in
# one gcell column. At the placer's own aim the first global route of the swap-control repair
# ended one or two tracks over the adjusted capacity there on five or six edges, so cells swell
# from 90 % of the capacity.
set routability_target 0.9

# TIMING REPAIR
# On fast-2 the sign-off read the scan inputs' hold at FF 5.7 ps below the flow, because it times
# their budget from another register at the mean arrival, and five ends came out under +10 ps.
# The margin after routing covers that gap.
set hold_repair missed
set route_hold_margin 17

# TIMER
# Every stage and the views time tied inputs one by one, as the sign-off does.
set tied_inputs       single
set views_tied_inputs single

# FLOORPLAN CHECK
# The outline is release 1.1's, so the utilization at the floorplan follows from the netlist
# synthesized for 909 ps.
set check_utilization 46.7
