# Hold repair of the revision 1.1 ECO (eco/2_repair.tcl sources this file where it repairs hold).
#
# By default laypnr's repair_timing -hold also pads ends that already meet the margin
# narrowly, which no limit of the block asks for. On the eco-9 patch that gave 1,197 buffers
# for 7 ends under the 13 ps margin: RSZ-0046 found 7 ends, the second pass already reported
# +14.15 ps, and five more passes added 1,091 buffers on 1.0 paths that met the margin.
# -hold_missed_only keeps to the ends under the margin; the same patch then took 8 buffers
# (+13.17 ps). $hold_margin is the stage's own setting.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
