# Hold repair of the revision 1.1 ECO (eco/2_repair.tcl sources this file where it repairs hold).
#
# By default laypnr's hold repair also pads ends that already meet the margin narrowly, which
# no limit of the block asks for. On the eco-9 patch RSZ-0046 found 7 ends under the 13 ps
# margin, yet the repair inserted 1,197 buffers: its table reports a worst slack above the
# margin from the second pass on (+13.6 ps, then +14.1 ps), while passes 2 to 8 took the count
# from 8 to 1,197, on 1.0 paths that met the margin. -hold_missed_only keeps to the ends under
# the margin; the same patch then took 8 buffers (+13.17 ps). See logs/eco_hold_repair.txt.
# $hold_margin is the stage's own setting.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
