source [file join [file dirname [info script]] compact.tcl]

# BUILD FOLDER
set build_folder build/compact_block

# MEMORY PLACES
# The first floorplan: the tables two by two at the west edge, as in release 1.0.
set table_arrangement block
