# BUILD FOLDER
set build_folder build/low_join3

# The respin with each memory clock gate joined one level higher in the register tree, at
# height 3, to compare the memories' insertion delay and the hold cells at their inputs.
source [file join [file dirname [info script]] low.tcl]
set build_folder build/low_join3
set memory_gate_join_height 3
