# BUILD FOLDER
set build_folder build/compact

# OUTLINE
# 60% of the revision 1.1 netlist's cells and memories at 1.6:1: 426 rows of 3,408 sites.
set core_width  184.032
set core_height 115.02

# MEMORY PLACES
# The tables stand in one row along the north edge above the NCOs. The channels between
# memory columns carry only the memory pins' wires.
set table_arrangement row
set table_channel 4.0
set delay_channel 4.0

# PINS
# The carrier pins keep the places of release 1.0; the term pins narrow to thirteen tracks.
set term_pin_pitch 0.624

# POWER GRID
# M5 strap pairs at 7.2 um shorten the M1 and M2 rails between them.
set m5_strap_pitch 7.2

# CELLS
# The kit's delay cells, in LVT, serve the hold repair.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# PLACEMENT
set place_density 0.72

# CLOCK TREE AND SCAN
set scan_order leaf
# The first buffer of each tree stands at its port, so that the clock pins' arcs in the models
# hold no wire from the port across the core.
set clock_roots_at_ports {core_clk apb_clk}

# TIMING REPAIR
set hold_repair missed

# VIEWS
# The models time tied inputs one by one, as the sign-off does.
set views_tied_inputs single

# FLOORPLAN CHECK
set check_utilization 60.0
set check_channel     3.5
