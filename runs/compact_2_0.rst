Compact derivative
==================

The compact derivative puts the revision 1.1 function into an outline of 60 % starting
utilization, 22 % less die area than release 1.0. It is built by the release 1.0 stages from
``flow/compact.tcl``, in ``build/compact``, and signed off by configuration ``pimb-compact``.
Its first routed layout, compact-1, passed the whole sign-off (signoff-compact-1) at the first
attempt, but one own check, views against sign-off, missed on five model arcs. Layout compact-2
removes both causes of that miss (section Views check: three attempts) and passed the whole
sign-off (signoff-compact-3) and every own check.

All runs below used 8 threads. The layouts up to compact-1 come from the flow and settings of
commit 4892d3c, which later commits left as they were for every stage up to b314eb9, and the
pictures of the floorplans from the targets of commit 2cd9719. compact-2 comes from the flow and
settings of commit b314eb9, which differ from compact-1's only at the tree stage and in the views
session.

Settings split
--------------

Every value that a layout may change moved to ``flow/settings.tcl``, with release 1.0's values as
defaults, and ``LAYOUT_SETTINGS`` names a file read over them. After the split, ``make final gds
views`` rebuilt route-5 and the ECO stages rebuilt eco-10 bit for bit::

   437b97c3300f6842305f3db12ff0b41d3b493d473abcc860ed78fc5a81b6e017  build/pimb/final/pimb.def
   bf40badbc03ff43441367a365659006ce9ddca0d744f1b1435cbacfd8a945084  build/eco/final/pimb.def

and the views of both equal those in ``views/`` and ``views/1.1``.

Outline
-------

The outline comes from the revision 1.1 netlist, synthesized by the release 1.0 script in
``build/compact/synth``: 49,111 cells of 7,062.5 um2, and the ten memories of 5,617.9 um2. At
60 % and 1.6:1 that gives 426 rows of 3,408 sites, a core of 184.032 x 115.020 um and a die of
188.352 x 119.340 um (22,477.9 um2, against the limit of 22,480). The derivation is in the
specification, section Compact derivative.

Two floorplans
--------------

Both floorplans share the outline, the pins, the 4 um memory channels, the grid and the repair
settings, and differ only in the tables' place. Run fp-block (``make compact_block-place
compact_block-global_route``) keeps release 1.0's topology, with the tables two by two at the west
edge. Run fp-row (``make compact-place compact-global_route``) puts the tables in one row along the
north edge, above the NCOs. Each was taken through placement, the tree with scan and clock gates,
and global route, with OCV and uncertainty. The crossbar figures come from ``make
crossbar-length``, which reports the worst path to each operand bit and the distance from its
product register to its operand register.

.. list-table::
   :header-rows: 1

   * - figure
     - fp-block
     - fp-row
   * - placed setup at SS, ideal clocks (ps)
     - -34.8
     - +26.8
   * - trial route at placement, tracks over capacity on the first routes
     - 14,053
     - 10,305
   * - utilization placed, core / rows (%)
     - 63.4 / 55.8
     - 63.4 / 56.3
   * - utilization at global route, core / rows (%)
     - 65.6 / 59.2
     - 65.5 / 59.6
   * - global route: tracks over capacity on the first routes, final overflow
     - 13,498, 0
     - 10,154, 0
   * - global route: usage, wire length
     - 22.57 %, 464,460 um
     - 22.12 %, 457,955 um
   * - setup at SS after the global-route repair (ps)
     - +25.4
     - +14.8
   * - rank A products to rank B operands: setup (ps), mean and longest length (um)
     - +517.6, 61.9, 127.7
     - +567.0, 80.5, 133.0
   * - rank B products to rank A operands: setup (ps), mean and longest length (um)
     - +484.4, 58.1, 94.6
     - +506.1, 77.7, 110.0
   * - SLVT at global route
     - 13.3 %
     - 14.2 %

.. image:: compact_block_placed.png
   :width: 45 %
.. image:: compact_placed.png
   :width: 45 %

.. image:: compact_block_congestion.png
   :width: 45 %
.. image:: compact_congestion.png
   :width: 45 %

The pictures show fp-block on the left and fp-row on the right, placed (``make
compact_block-picture`` and ``make compact-picture``) and as the open router's congestion map of
the global-route stage (``make compact_block-congestion-map`` and ``make compact-congestion-map``).

We chose the row. In fp-block the table block pushes NCO 1's logic 60 um north of its mixer, and
the phasor path missed by 34.8 ps at placement (``u_nco.phasor_i[2]`` at (30.3, 76.1) to
``u_mixer.cross_ii[29]`` at (25.8, 14.6)). The congestion map of fp-block has one dense area at
the centre-east, where the crossbars and rank B meet the delay-line block's west face; in fp-row
the logic spreads over the freed west half and that area splits in two smaller ones, with a
quarter fewer tracks over capacity on the first routes. fp-block's crossbar transfers are 20 um
shorter on average, but both keep more than 480 ps of setup slack on them, so their length does
not decide. fp-block came out 10 ps better after the global-route repair; both are well inside
the margin that detailed routing needs.

The channels of 4 um between memory columns (the plan's estimate) hold only the memory pins'
wires. The detailed route of compact-1, memory nets included, ended with no violation, and the
sign-off's DRC passed. Narrower channels were not tried.

Placement density was set to 0.72, above the placed utilization of 63.4 %. The congestion map
showed no area over capacity after the global route's repair, so the arrays and crossbars got no
padding or region of their own.

Hold cells
----------

``make hold-cells`` counts the cells that the repairs named ``hold<n>`` by the end that they
delay: the shift input of a scan flop reached from a scan input port, the same reached from the
flop before it on the chain, and every other end.

.. list-table::
   :header-rows: 1

   * - class
     - route-5
     - compact, release 1.0's hold settings
     - compact-1
     - compact-2
   * - scan hop
     - 6,263, 495.7 um2
     - 5,849, 457.9 um2
     - 3,300, 193.6 um2
     - 3,290, 193.0 um2
   * - scan input
     - 39, 3.4 um2
     - 35, 3.3 um2
     - 19, 1.4 um2
     - 18, 1.4 um2
   * - functional
     - 3,108, 257.2 um2
     - 3,785, 304.7 um2
     - 2,045, 137.9 um2
     - 2,107, 140.3 um2
   * - total
     - 9,410, 756.3 um2
     - 9,669, 765.8 um2
     - 5,364, 332.9 um2
     - 5,415, 334.7 um2

The middle column is layout compact_hold_baseline (``flow/compact_hold_baseline.tcl``), the
compact layout with release 1.0's scan order, repair mode and cells. compact-1 has 44 % of
route-5's hold-cell area, and compact-2 44 % too (334.7 um2), against the aim of half. Three causes were fixed:

- Order of scan hops. On route-5 a hop between flops of the same clock leaf took 0.34 hold
  cells (3,076 hops, 1,046 cells) and a hop between leaves 1.15 (4,528 hops, 5,214 cells),
  because it sees the skew between the leaves. With ``scan_order leaf`` the tree stage regroups
  each chain's flops by leaf, keeping its members and ends, which took the hops between leaves
  from 4,315 to 705 (``build/compact/reports/8_cts/scan_leaves.rpt``). On compact-1 the 6,923
  hops within a leaf carry 2,771 cells and the 705 between leaves 529.
- Repair of ends that already met the margin. The hold repair pads by default ends that meet the
  margin narrowly. The routed repair of the baseline found 18 ends under 13 ps and inserted
  1,111 buffers; compact-1's found 15 and inserted 9 (``tools/logs/hold_repair.txt``).
- Cell choice. The kit's delay cells HB1xp67 to HB4xp67 (LVT) serve the hold repair only, which
  frees them from the don't-use list for that command and bars them again after it. An HB1xp67
  is 0.058 um2 against 0.073 um2 for a BUFx2, with more delay. compact-1 carries 4,495 HB1xp67,
  250 HB2xp67, 242 HB3xp67 and 99 HB4xp67. Their pin access holds on the routed layout: the
  detailed route ended with no violation and the final stage's DRC check found none.

Within-leaf hops still need a cell where the flop's clock-to-output at FF, with its functional
load, leaves less than the 10 ps uncertainty and the flow's 12 to 15 ps of margin above the scan
input's hold time: 40 % of them do.

Grid
----

M5 strap pairs stand at 7.2 um instead of 10.8 um, and M6 and M7 keep release 1.0's pitches, so
the supply pins on M7 keep their pitch of 21.6 um. The static drop of compact-1 at the workload is
2.02 % on VDD and 1.97 % on VSS, at NCO 1's table (signoff-compact-1), against the aim of 2.5 %
and the limit of 3 %. Release 1.0 had 2.25 % and 2.29 %.

Closure
-------

compact-1 routed at the first attempt. The routed stage met setup and missed its 13 ps hold
margin at FF by 8.8 ps (+4.2 ps from the extracted wires), and the repair added 9 hold cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold, worst corner (ps)
     - cells, area
     - router violations
   * - tree (8_cts)
     - +11.0
     - +12.0
     - 53,765, 8,078.0 um2
     - 
   * - global route (9_global_route)
     - +14.8
     - +13.5
     - 57,067, 8,255.9 um2
     - overflow 0
   * - detailed route (11_detail_route)
     - +20.7
     - +4.2
     - 57,067
     - 0
   * - routed repair (12_route_repair)
     - +20.7
     - +13.1
     - 57,076, 8,256.1 um2
     - 0

signoff-compact-1 (``signoff run signoff/pimb_compact.toml -j 8 --record``, 33 minutes) gave::

   PASS  slack        66 of 66 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1615 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 17346 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1938 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pimb-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ran before the views were committed, so ``rebuilt`` was not applicable; a later run of
``--only rebuilt,lock`` passed all seven views. Setup is +27.0 ps at SS, and hold +31.8 ps at SS,
+20.8 ps at TT and +12.3 ps at FF in every mode. The crossbar transfers close in one cycle with no
exception (``make compact-crossbar-paths`` on the sign-off's session):

::

   transfer                                             endpoints  operands   setup (ps)    hold (ps)    cycles  excepted
   rank A products, crossbar B, rank B operands               192       192        556.2        133.3         1         0
   rank B products, crossbar A, rank A operands               192       192        522.4        147.1         1         0
   level 0 product holds, crossbar A, rank A operands         192       192        580.4        122.2         1         0
   level 1 product holds, crossbar B, rank B operands         192       192        578.7        115.1         1         0

Views check: three attempts
---------------------------

The views check (``make compact-views-check``) compares each port arc of the SS and FF models
with the sign-off's timing of the same path. On compact-1 five of the 56 arcs lay beyond its
tolerance. Three attempts followed, each on its own cause.

1. Models from the open timer. ``write_timing_model`` in openroad on the same database and
   parasitics missed by up to 171 ps on the early outputs, so these models were not kept.
2. Tied inputs timed one by one. The router's timer, which writes the models, takes the inputs of
   a cell that share one net as switching together and shortens the arc, by 8.8 ps on the AO221
   into ``u_apb.pready_q`` on the path from ``apb_psel``; the sign-off's timer takes the table
   value. A setting of each layout, ``views_tied_inputs``, now has the views session time such
   inputs one by one (a hook in ``tools/``), for the compact layout only, so that releases 1.0
   and 1.1 keep their views. Models so written from compact-1 brought every SS arc and both
   ``apb_psel`` hold arcs within tolerance (``tools/logs/timing_models.txt``). Two FF arcs stayed
   out: ``apb_pready`` early, +5.5 and +5.7 ps against 5.5 and 5.6 ps allowed. That path has no
   tied cell.
3. Clock root at its port. On the ``apb_pready`` path the two timers agree within 0.5 ps on
   the whole arrival, driver included. They differ in how that time splits between the port's
   driver and the wire behind it. The tree builder had put ``clkbuf_0_apb_clk`` at the middle of
   its sinks, 63.4 um from the port, so the port net carried 13.3 fF of wire. The model times
   that wire from an ideal edge at the pin, and the sign-off counts much of it into the driving
   cell's delay: 3.9 ps of the arc at FF, the same on every ``apb_clk`` arc. For each clock of
   the new setting ``clock_roots_at_ports`` the tree stage now moves the first buffer to the
   core's edge at its port. On compact-2 this moved ``clkbuf_0_apb_clk`` by 63.4 um and
   ``clkbuf_0_core_clk`` by 0.3 um. The model's ``apb_clk`` pin capacitance fell from 9.32 fF
   to 2.51 fF (1.0: 7.02 fF).

On compact-2 with both settings, all 56 arcs lie within tolerance (``make
compact-views-check`` against signoff-compact-3). The arc nearest its bound is now
``apb_pready`` early at SS, +4.4 ps of 8.8 ps allowed; at FF the same arc is +1.8 of 5.8 ps, and
``apb_psel`` hold is -2.3 of 8.0 ps at SS and -1.2 of 5.5 ps at FF. The check's bad-input test
refused all five bad inputs, the scaled arc among them.

compact-2
---------

compact-2 is compact-1's flow with the clock roots at their ports; every other stage setting is
the same. It routed at the first attempt with no router violation, and the global route ended
without overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold, worst corner (ps)
     - cells, area
     - router violations
   * - tree (8_cts)
     - +5.0
     - +11.9
     - 54,090, 8,099.7 um2
     - 
   * - global route (9_global_route)
     - +22.9
     - +12.6
     - 57,397, 8,287.8 um2
     - overflow 0
   * - detailed route (11_detail_route)
     - +32.2
     - +10.0
     - 57,397
     - 0
   * - routed repair (12_route_repair)
     - +32.2
     - +13.1
     - 57,427, 8,289.5 um2
     - 0

signoff-compact-3 (``signoff run signoff/pimb_compact.toml -j 8 --record``, 33 minutes, with
``views/2.0`` committed from compact-2 beforehand) gave::

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        66 of 66 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1499 s
   PASS  drc          3 of 3 items passed, 1861 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 17275 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pimb-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +40.5 ps at SS, and hold +31.0 ps at SS, +19.8 ps at TT and +12.5 ps at FF in every
mode. The static drop is 2.02 % on VDD and 1.97 % on VSS, and the power at the workload
82.2 mW. The crossbar transfers close in one cycle with no exception (``make
compact-crossbar-paths`` on the sign-off's session):

::

   transfer                                             endpoints  operands   setup (ps)    hold (ps)    cycles  excepted
   rank A products, crossbar B, rank B operands               192       192        553.5        133.2         1         0
   rank B products, crossbar A, rank A operands               192       192        511.9        150.2         1         0
   level 0 product holds, crossbar A, rank A operands         192       192        571.5        118.6         1         0
   level 1 product holds, crossbar B, rank B operands         192       192        565.1        113.1         1         0

``make own-checks-compact`` passed on compact-2 and signoff-compact-3, each check with its
bad-input test. Its SLVT count is 9.0 % of cells (14.2 % on compact-1): the global-route repair
of compact-2 left fewer SLVT cells.

Against revision 1.1
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - eco-10 (1.1)
     - compact-1 (2.0)
     - compact-2 (2.0)
   * - die area
     - 28,926 um2
     - 22,478 um2
     - 22,478 um2
   * - cells routed (taps, fill and memories aside), area
     - 62,036, 8,831 um2
     - 57,076, 8,256 um2
     - 57,427, 8,290 um2
   * - utilization routed, core / rows
     - 52.7 % / 47.3 %
     - 65.5 % / 59.6 %
     - 65.7 % / 59.9 %
   * - hold cells, area
     - 9,418, 756.9 um2
     - 5,364, 332.9 um2
     - 5,415, 334.7 um2
   * - power at the workload (TT, memories estimated)
     - 85.3 mW
     - 82.3 mW
     - 82.2 mW
   * - static IR drop, worst rail
     - 2.24 %
     - 2.02 % (VDD)
     - 2.02 % (VDD)
   * - setup at SS, hold at FF (sign-off)
     - +35.8 ps, +11.9 ps
     - +27.0 ps, +12.3 ps
     - +40.5 ps, +12.5 ps
   * - SLVT share
     - 16.3 %
     - 14.2 %
     - 9.0 %
   * - ``core_clk`` insertion delay at SS, mean (min to max), skew
     - 233.2 ps (219.9 to 248.2), 28.3 ps on route-5
     - 217.1 ps (199.7 to 233.4), 33.7 ps
     - 217.1 ps (199.8 to 234.8), 35.1 ps
   * - ``core_clk`` insertion delay at FF, mean, skew
     - 119.0 ps, 15.9 ps on route-5
     - 109.3 ps, 15.5 ps
     - 109.3 ps, 15.6 ps
   * - ``apb_clk`` insertion delay at SS and FF, mean
     - 131.8 ps and 65.1 ps on route-5
     - 126.7 ps and 61.3 ps
     - 125.8 ps and 66.1 ps

The clock figures are the flow's own, from the final stage's report, and ``make layout-measures``
puts them beside route-5's. The eco-10 column takes the cells, utilization and hold cells of its
final DEF. The ECO did not change the tree, so its clock figures are route-5's. compact-2's
``apb_clk`` reaches its registers 4.8 ps later at FF than compact-1's and 0.9 ps sooner at SS:
the root's net now runs from the port to the first branches.

Make signoff from a clean clone
-------------------------------

``make signoff`` ran once from a clean clone of commit f925fdb beside the project, with an empty
build folder, in 2 hours 47 minutes (23:03 to 01:50, with a CI run beside it for the first
half hour). It is a check of the build, not the release: ``--release`` was not run.

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off run, verdict
     - final DEF
     - own checks
   * - ``pimb`` (1.0)
     - signoff-12, SIGNOFF PASS, 30 passed
     - route-5, SHA-256 437b97c3...
     - all pass
   * - ``pimb-eco`` (1.1)
     - signoff-eco-4, SIGNOFF PASS, 31 passed
     - eco-10, SHA-256 bf40badb...
     - all pass
   * - ``pimb-compact`` (2.0)
     - signoff-compact-2, SIGNOFF PASS, 30 passed (rebuilt and record included)
     - compact-1, SHA-256 099b3c74...
     - all pass but the views check and its scaled-arc case, as listed

The make ended with an error from the compact layout's own checks, as it must while the views
check misses. Commits 82a3586 and 5a3c6b8 came after f925fdb: the first adds the build folder
setting, which no stage reads, and the second changes documents only.

Release 2.0 was made later the same way from commit 7ec8d96, with the release run on
``pimb-compact`` after it (record Release 2.0).

What failed or was not checked
------------------------------

- The views check missed on compact-1, on five of the 56 port arcs of its models: apb_psel hold
  at SS by 10.4 ps against 7.6 ps allowed, and at FF apb_psel hold (+6.1 and +7.7 ps) and
  apb_pready early (+5.5 and +5.7 ps) just beyond 5.1 to 5.6 ps. Attempt 1 (models from the open
  timer) missed by up to 171 ps and was not kept; attempts 2 and 3 removed the two causes, and
  compact-2 passes (section Views check: three attempts). The ECO that would have replaced the
  tied-input cells on the port paths was not needed and not written. Synthesis still leaves
  cells with tied inputs (8,770 on compact-1, not counted on compact-2). In the flow's own
  timing such an arc can read up to 9 ps faster than at sign-off, so the flow's hold figures may
  be that much better than the sign-off's on those paths; the sign-off times them by the tables.
- Release 1.0 and 1.1 keep their tree roots where the tree builder put them, and their models
  keep the joint timing of tied inputs; their views checks pass as before.
- The views check also refused every line of the compact constraints at first, for the word
  source in the reference pin's name (``g_source_hold``). The check now refuses only a source
  command, and its test shows that.
- The first tree run of fp-row stopped: its tree had fewer buffers three levels above the
  registers than there are memories. The memory clock buffer now joins one level lower where
  the set height runs out; compact-1 needed that for none of its memories.
- The first compact run with the delay cells freed for every command stopped at the tree: the
  placement's repair had put an HB1xp67 on the scan enable, which the scan enable tree does not
  take for a buffer. The cells now serve the hold repair alone.
- An open-router estimate of the drop with the grid at both M5 pitches was run as a probe and not
  kept; the pitch rests on the sign-off's figure above.
- DRC ran on 46 of 228 windows, and 17,346 markers (17,275 on compact-2) in rules that stock
  blocks break too were not judged, as for release 1.0.
