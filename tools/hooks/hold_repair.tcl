# Hold repair of a layout whose settings choose hold_repair missed (flow/corners.tcl, proc
# repair_hold, sources this file with the stage's margin in $hold_margin).
#
# laypnr's hold repair pads by default also ends that already meet the margin narrowly, as the
# revision 1.1 ECO showed (see eco_hold_repair.tcl). -hold_missed_only keeps it to the ends
# under the margin.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
