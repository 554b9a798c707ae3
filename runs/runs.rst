Runs
====

One row for each run that decided something. Slack is in ps at SS for setup and at the worse
of SS and FF for hold; "flow" figures come from the flow's own timer, "sign-off" figures from
the sign-off command on the extracted layout. Cell counts leave out taps, fill and the
memories.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, area
     - record
   * - o6-unit
     - synthesis of one rank A group
     - +1 (estimate at 700 ps)
     - 0
     - not timed
     - not run
     - not run
     - 9,205
     - Rank A and one crossbar transfer at the slow corner
   * - synth-m3
     - synthesis
     - +4 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 41,827, 11,553 um2
     - First synthesis and the multiplier count
   * - synth-m4
     - synthesis
     - +3 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 48,921, 12,518 um2
     - First synthesis and the multiplier count
   * - place-1
     - detailed placement, 43k cells
     - -18.4 (flow, ideal clocks)
     - not kept
     - not timed
     - not run
     - not run
     - about 43,000
     - First floorplan and placement
   * - place-3
     - detailed placement, 43k cells
     - +14.7 (flow, ideal clocks)
     - 0
     - not timed
     - not run
     - not run
     - about 43,000
     - First floorplan and placement
   * - place-4
     - detailed placement
     - +45.3 (flow, ideal clocks)
     - 0
     - -1.9 (ideal clocks)
     - 8 tracks (trial global route)
     - not run
     - 48.8% utilization
     - First floorplan and placement
   * - route-1
     - routed, final database
     - +39.6 (sign-off)
     - 0
     - +5.9 func, -87 shift (sign-off)
     - 0
     - 5 router markers
     - 56,584, 8,372 um2
     - First route and sign-off of slack and routing
   * - route-2
     - routed, final database, GDS
     - +35.2 (sign-off), +27.9 (flow)
     - 0
     - +5.7 (sign-off, both modes)
     - 0
     - 0 router markers, drc pass
     - 56,344, 8,346 um2
     - First whole sign-off
   * - ir-1
     - power and IR drop on route-2
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 83.6 mW, drop 2.25% VDD, 2.29% VSS
     - Power and IR drop on the routed layout
   * - route-3, signoff-3
     - frozen outline, routed, whole sign-off
     - +35.2 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 56,344, 8,346 um2
     - Whole sign-off on the frozen RTL
   * - route-3, signoff-4
     - whole sign-off after the bench's test mode stages
     - +35.2 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 56,344, 8,346 um2
     - Whole sign-off on the frozen RTL
   * - cts-4
     - clock tree, reset stages netlist
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 48,564 synthesized
     - Reset stages and the second review's cases (stopped at a 57.7 ps register spread)
   * - route-4, signoff-5
     - routed, whole sign-off after the reset stages
     - +38.4 (sign-off), +33.9 (flow)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 56,646, 8,328 um2
     - Reset stages and the second review's cases
   * - route-4, signoff-6, signoff-7
     - whole sign-off after the bench's new stages (commits c3f6b16 and d440ea7)
     - +38.4 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0 router markers, drc pass
     - 56,646, 8,328 um2
     - Reset stages and the second review's cases (figures as signoff-5)
   * - mutants-2 to mutants-5, drc-2, drc-3
     - other draws of mutants and DRC windows on route-4
     - not timed
     - not timed
     - not timed
     - not run
     - drc pass on two more draws of 62 windows
     - as route-4
     - Other draws of mutants and DRC windows
   * - route-5, signoff-8
     - routed with capture timed and the new hold margins, whole sign-off in three modes
     - +35.8 (sign-off), +27.9 (flow)
     - 0
     - +13.9 (sign-off, every mode)
     - 0
     - 0 router markers, drc pass
     - 60,853, 8,698 um2
     - Closure in func, shift and capture (failed only the record, whose figures had moved)
   * - route-5, signoff-9
     - whole sign-off with ``--record`` and the views under ``[[rebuilt]]``, commit e65410b
     - +35.8 (sign-off)
     - 0
     - +13.9 (sign-off, every mode)
     - 0
     - 0 router markers, drc pass
     - 60,853, 8,698 um2
     - Closure in func, shift and capture
   * - crossbar-1
     - the sign-off's timing of the crossbar transfers on route-5, func at SS
     - +537.0 (worst crossbar transfer)
     - 0
     - +121.7 at SS (worst crossbar transfer)
     - not run
     - not run
     - as route-5
     - Crossbar transfers on the signed-off layout
   * - route-5, signoff-10, release-1
     - release 1.0: ``make signoff`` and ``--release`` from a clean clone of commit 723fe40
     - +35.8 (sign-off)
     - 0
     - +13.9 (sign-off, every mode)
     - 0
     - 0 router markers, drc pass
     - 60,853, 8,698 um2
     - Release 1.0
   * - eco-1, eco-2
     - ECO patch into route-5; escaped names hid 96 of the 97 changed points
     - not timed
     - not timed
     - not timed
     - 2,428 tracks (incremental route)
     - 2,329 router violations at the end of the run
     - 1,806 cells added, 5 removed
     - Revision 1.1 by functional ECO
   * - eco-3
     - ECO patch with the old cones swept; new cells piled at the mean places
     - not timed
     - not timed
     - not timed
     - 793 tracks
     - about 700 router violations after 36 iterations, stopped
     - 1,806 added
     - Revision 1.1 by functional ECO
   * - eco-4
     - every equal old net reused, which kept most old Q multiplexers alive
     - not timed
     - not timed
     - not timed
     - 1,067 tracks
     - 5,894 in the first iteration, stopped
     - 1,235 added
     - Revision 1.1 by functional ECO
   * - eco-5, eco-6
     - new cells on the removed cells' sites; eco-6 with two free sites beside each
     - not timed
     - not timed
     - not timed
     - 650 and 767 tracks
     - 2,422 and 1,349 in one 20 um square, stopped
     - 1,510 added, 965 removed
     - Revision 1.1 by functional ECO
   * - eco-7
     - at most 20 new cells in a 5 um square; repair stopped twice on fill overlaps
     - -435.2 (flow, before repair)
     - -10,467
     - +3.9 (flow)
     - 227 tracks
     - 0 router violations
     - 61,398, 8,766 um2
     - Revision 1.1 by functional ECO
   * - eco-8
     - patch as eco-7, repair with start cells locked, final stage, GDS and views; its sign-off
       run failed slew on one net (28 pins up to 0.343 ns) and the frozen list's bracketed names
     - +27.9 (flow)
     - 0
     - +14.1 (flow)
     - 227 tracks in the patch's incremental route
     - 0 router violations
     - 63,220, 8,918 um2
     - Revision 1.1 by functional ECO
   * - eco-9, signoff-eco-1
     - as eco-8 with slew repair after the setup repair; the sign-off with ``--record`` passed 29
       checks and missed the goal on nets rerouted (7,300 against 6,040)
     - +35.8 (sign-off; ECO paths +27.9 in the flow)
     - 0
     - +13.9 (sign-off, every mode)
     - 227 tracks in the patch's incremental route
     - 0 router violations, drc pass
     - 63,225, 8,918 um2
     - Revision 1.1 by functional ECO
   * - eco-10, signoff-eco-2
     - patch stage of eco-9 kept; hold repaired only at the 7 ends under the margin (8 buffers
       in place of 1,197); the sign-off with ``--record`` passed 29 checks and every goal (4,993
       nets rerouted), and failed only on the pending row that the miss had left
     - +35.8 (sign-off; ECO paths +27.9 in the flow)
     - 0
     - +11.9 (sign-off, every mode)
     - 227 tracks in the patch's incremental route
     - 0 router violations, drc pass
     - 62,036, 8,831 um2
     - Revision 1.1 by functional ECO
   * - route-5, eco-10, signoff-11, signoff-eco-3, release-2, release-eco-1
     - release 1.1: ``make signoff`` and ``--release`` on both configurations from a clean clone
       of commit 2d7cc29 beside the project
     - +35.8 (sign-off, both)
     - 0
     - +13.9 (1.0) and +11.9 (1.1) (sign-off, every mode)
     - as route-5 and eco-10
     - 0 router markers, drc pass (both)
     - 60,853 and 62,036
     - Release 1.1
   * - fp-block
     - compact outline, tables two by two at the west edge, through placement, tree and global
       route; not chosen
     - -34.8 (placed), +25.4 (global route)
     - -158.1 (placed), 0
     - +12.0 (global route, flow)
     - 0 (13,498 tracks over capacity on the first routes)
     - not routed
     - 56,663, 8,274 um2 at global route
     - Compact derivative
   * - fp-row
     - compact outline, tables in one row along the north edge, through placement, tree and
       global route; chosen
     - +26.8 (placed), +14.8 (global route)
     - 0
     - +13.5 (global route, flow)
     - 0 (10,154 tracks over capacity on the first routes)
     - not routed
     - 57,067, 8,256 um2 at global route
     - Compact derivative
   * - hold-baseline
     - fp-row with release 1.0's scan order, hold repair and cells, routed, for the hold-cell
       count (9,669 hold cells, 765.8 um2)
     - +30.5 (flow)
     - 0
     - +13.5 (flow)
     - 0
     - 0 router violations
     - layout compact_hold_baseline
     - Compact derivative
   * - compact-1, signoff-compact-1
     - fp-row routed, with chains grouped by clock leaf, delay cells for hold repair and repair
       of the ends under the margin only (5,364 hold cells, 332.9 um2); the sign-off with
       ``--record`` passed 28 checks and every goal
     - +27.0 (sign-off)
     - 0
     - +12.3 (sign-off, every mode)
     - 0
     - 0 router violations, drc pass
     - 57,076, 8,256 um2; die 22,478 um2
     - Compact derivative
   * - route-5, eco-10, compact-1, signoff-12, signoff-eco-4, signoff-compact-2
     - ``make signoff`` from a clean clone of commit f925fdb beside the project, no ``--release``;
       all three layouts bit for bit, all three SIGNOFF PASS, own checks pass but the compact
       views check (listed)
     - +35.8, +35.8 and +27.0 (sign-off)
     - 0
     - +13.9, +11.9 and +12.3 (sign-off, every mode)
     - as the three layouts
     - drc pass (all three)
     - 60,853, 62,036 and 57,076
     - Compact derivative
   * - views-2
     - compact-1's models written again with tied inputs timed one by one, checked against
       signoff-compact-1 (attempt 2)
     - views check: every SS arc within tolerance, ``apb_pready`` early at FF +5.5 and +5.7 ps
       against 5.5 and 5.6 ps allowed
     - 
     - ``apb_psel`` hold within tolerance
     - 
     - 
     - as compact-1
     - Compact derivative
   * - compact-2, signoff-compact-3
     - fp-row routed as compact-1, with each clock's first tree buffer at its port (attempt 3 on
       the views check; 5,415 hold cells, 334.7 um2); the sign-off with ``--record`` passed 29
       checks and every goal, and every own check passed, the views check on all 56 arcs
     - +40.5 (sign-off)
     - 0
     - +12.5 (sign-off, every mode)
     - 0
     - 0 router violations, drc pass
     - 57,427, 8,290 um2; die 22,478 um2
     - Compact derivative
   * - route-5, eco-10, compact-2, signoff-13, signoff-eco-5, signoff-compact-4,
       release-compact-1
     - release 2.0: ``make signoff`` on all three configurations and ``--release`` on
       ``pimb-compact`` from a clean clone of commit 7ec8d96 beside the project; all three layouts
       bit for bit, all four runs SIGNOFF PASS, every own check passed
     - +35.8, +35.8 and +40.5 (sign-off)
     - 0
     - +13.9, +11.9 and +12.5 (sign-off, every mode)
     - as the three layouts
     - 0 router violations, drc pass (all three)
     - 60,853, 62,036 and 57,427
     - Release 2.0
   * - fast_1ghz
     - the revision 1.1 netlist synthesized for 1.0 GHz, laid out at 909 ps in release 1.0's
       settings through global route; 107 endpoints under +10 ps at the tree before its repair
     - +17.0 (flow, global route; -31.0 at the tree before repair)
     - 0
     - +14.2 (flow, FF)
     - 0
     - not run
     - 61,500, 8,778 um2
     - Speed grade at 1.1 GHz
   * - fast-trial
     - the copy synthesized for 909 ps, laid out in release 1.0's settings through global route,
       tied inputs timed one by one; 21 endpoints under +10 ps at the tree before its repair
     - +22.0 (flow, global route; -21.7 at the tree before repair)
     - 0
     - +13.5 (flow, FF)
     - 0
     - not run
     - 61,302, 8,762 um2
     - Speed grade at 1.1 GHz
   * - fast-1, signoff-fast-1
     - the speed grade routed in release 1.0's floorplan with release 2.0's hold settings and
       clock roots at the ports (5,017 hold cells, 311.0 um2); the sign-off with ``--record``
       passed 29 checks and every goal, and every own check passed
     - +24.6 (sign-off)
     - 0
     - +10.6 (sign-off, every mode)
     - 0
     - 0 router violations, drc pass
     - 58,540, 8,438 um2; die 28,926 um2
     - Speed grade at 1.1 GHz
   * - route-5, eco-10, compact-2, fast-1, signoff-14, signoff-eco-6, signoff-compact-5,
       signoff-fast-2, release-fast-1
     - release 3.0: ``make signoff`` on all four configurations and ``--release`` on
       ``pimb-fast`` from a clean clone of commit 2c226b2 beside the project, on a machine with an
       empty build; all four layouts bit for bit, all five runs SIGNOFF PASS, every own check
       passed
     - +35.8, +35.8, +40.5 and +24.6 (sign-off)
     - 0
     - +13.9, +11.9, +12.5 and +10.6 (sign-off, every mode)
     - as the four layouts
     - 0 router violations, drc pass (all four)
     - 60,853, 62,036, 57,427 and 58,540
     - Release 3.0
   * - low-1, signoff-low-1
     - the respin's copy synthesized for 1,000 ps and routed in release 1.0's floorplan with
       release 2.0's hold settings, clock roots at the ports, the memory gates joined at height 2
       and 572 spare cells; the spare flops' clock pins were left unconnected, so the structure and
       constrained checks failed (88 pins), every other check passed
     - +33 (sign-off)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 58,723, 8,498.9 um2; 65.6 mW
     - Low-power respin at 1.0 GHz
   * - low_join3
     - low-2's settings with the memory gates joined at height 3, routed; memories clocked 21 ps
       earlier, 6,609 hold cells
     - +19.9 (flow)
     - 0
     - +16.0 (flow, FF)
     - 0
     - not run
     - not counted
     - Low-power respin at 1.0 GHz
   * - low-2, signoff-low-2
     - the respin with every spare flop clocked from its nearest leaf; the sign-off with
       ``--record`` passed 29 checks and every goal, at 65.7 mW against 76.8 mW, and every own
       check passed
     - +35.7 (sign-off)
     - 0
     - +14.0 (sign-off, every mode)
     - 0
     - 0 router violations, drc pass
     - 59,100, 8,498.0 um2; die 28,926 um2
     - Low-power respin at 1.0 GHz
   * - eco-11, signoff-eco-7
     - revision 1.1 with the swap-control repair laid out by a new run in flow/eco.tcl (skew limit 70 ps, routability target 0.9, route hold margin 16 ps)
     - +32.8 (sign-off)
     - 0
     - +14.1 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 58,765
     - Swap-control repair
   * - compact-3, signoff-compact-6 and -7
     - the compact derivative with the repair; signoff-compact-7 repeated the whole sign-off on the same layout rebuilt bit for bit
     - +39.1 (sign-off)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 56,662
     - Swap-control repair
   * - fast-2, signoff-fast-3
     - the speed grade with the repair and route hold margin 16 ps; SIGNOFF PASS, hold under the +10 ps target
     - not kept
     - 0
     - +7.5 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - not kept
     - Swap-control repair
   * - fast-3, signoff-fast-5
     - route hold margin 17 ps; signoff-fast-4 on the same layout recorded the same figures, its log was lost
     - +25.7 (sign-off)
     - 0
     - +11.1 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 61,178, 8,619.5 um2
     - Swap-control repair
   * - low-3, signoff-low-3
     - the respin with the repair and routability target 0.9
     - +28.1 (sign-off)
     - 0
     - +14.3 (sign-off, FF)
     - 0
     - 0 router violations, drc pass
     - 59,276, 8,518.8 um2; 65.7 mW
     - Swap-control repair
