# BUILD FOLDER
set build_folder build/eco

# CELLS
# The kit's delay cells, in LVT, serve the hold repair.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# CLOCK TREE AND SCAN
set scan_order leaf
set clock_roots_at_ports {core_clk apb_clk}

# The tree builder spends skew on timing, with the pending bank and the mixers early and rank B
# and the delay-line read registers late, and the core tree spreads over 47.7 ps at SS. The
# sign-off bounds the registers on port paths to 30 ps from the mean on its own.
set skew_limit 70

# PLACEMENT
# The multiplier array crosses an M5 strap at x = 115.5 um, whose vias take horizontal tracks in
# one gcell column. At the placer's own aim the speed grade and the respin, laid out from the
# same copy, ended their first global route one or two tracks over the adjusted capacity there,
# so cells swell from 90 % of the capacity.
set routability_target 0.9

# TIMING REPAIR
# The speed grade's router read its APB inputs' hold 3 ps better than the sign-off did, so the
# margin after routing is 3 ps above release 1.0's.
set hold_repair missed
set route_hold_margin 16

# TIMER
# Every stage and the views time tied inputs one by one, as the sign-off does.
set tied_inputs       single
set views_tied_inputs single
