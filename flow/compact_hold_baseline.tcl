source [file join [file dirname [info script]] compact.tcl]

# BUILD FOLDER
set build_folder build/compact_hold_baseline

# HOLD
# The compact layout with release 1.0's hold settings, as the baseline of the hold-cell count.
set scan_order  location
set hold_repair all
set hold_cells  {}
