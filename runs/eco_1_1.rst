Revision 1.1 by functional ECO
==============================

Revision 1.1 adds TERM_CONJ (interface note, section APB registers) to the routed database of
release 1.0. The RTL, model and testbench changes are patches in ``eco/`` that make applies to a
copy of the 1.0 sources in ``build/eco/src``; the 1.0 sources, constraints and flow are
unchanged, and ``make`` still rebuilds route-5 bit for bit (DEF SHA-256 437b97c3..., rebuilt
in this session before any ECO work).

Registers patched
-----------------

The copy synthesizes to 49,121 cells against 48,564 for 1.0. ``make eco-compare`` takes every
register input, clock gate enable and memory input of both synthesized netlists as a compare
point and cuts its cone at register outputs, ports and memory outputs, which both netlists name
alike. Of the copy's 8,449 points:

========================================  ======
verdict                                   points
========================================  ======
same structure                             5,293
same function (ABC equivalence check)      3,033
next state differs                            97
new                                           26
========================================  ======

The 97 are 88 term Q registers (``u_datapath.u_output_selector.term_q``; bit 0 of each term
does not change under negation), the eight low read data bits ``u_apb.prdata_q[7:0]`` and the
error register ``u_apb.pslverr_q``, whose decode must accept word 0x20 (review row C3). The 26
new points are the D inputs of 24 registers and the enable and test pins of one clock gate:

========================================  ==========  ======================================
registers                                  clock       gate in the copy's netlist
========================================  ==========  ======================================
``u_apb.u_term_conj.q[7:0]``               apb_clk     ``u_apb.u_term_conj.u_gate`` (new)
``u_swap.u_pending.q[433:426]``            core_clk    ``u_swap.u_pending.u_gate``
``u_datapath.u_output_selector.term_conj`` core_clk    ``u_output_selector.u_select_gate``
========================================  ==========  ======================================

Each keeps the clock and gate that the copy's netlist gives it (review row C1). No existing
register changed its clock or gate.

The patch is the copy's cells that drive those points, down to the cut: 1,781 cells. Where a
net of a new cone is proved equal to a net of the old logic that stays in the layout anyway,
because an unchanged register still reads it, the patch takes the old net; that saves 296 cells
and leaves 1,485 in the cones, 1,510 with the registers and the gate.

Layout
------

``make eco-patch`` (``eco/1_patch.tcl``) works on the 1.0 final database. It creates the patch's
cells, joins them to the old logic, sweeps the 965 old cells that nobody reads any more, and
places the new cells with every start cell locked: each first at the mean of what it connects
to, then on the nearest site of a removed cell within 10 um, then spread to at most 20 in any
5 um square, then legalized. New scan flops join chains of their own clock: the eight
``apb_clk`` flops chain 15, the sixteen ``core_clk`` flops chains 5 to 12, two on each
(review row C2). Fill goes back wherever no new cell took its sites. The incremental
router rewires the 2,048 nets whose pins changed.

``make eco-repair`` (``eco/2_repair.tcl``) repairs setup, then slew and capacitance with a fifth
of each limit in hand, then hold at the ends under the 13 ps margin alone, on the extracted wires, with every start cell locked and
untouchable, so that only buffers are added and only patch cells are resized. Its database takes the place of the routed stage, and the 1.0 final stage, GDS and
views run on it unchanged (``make eco-final``).

=====================================  ===============  ===============  ================
figure                                 1.0 (route-5)    after the patch  after the repair
                                                                         (eco-10)
=====================================  ===============  ===============  ================
setup at SS, flow                      +35.8 ps         -435.2 ps        +27.9 ps
hold, worst of SS and FF, flow         +14.2 ps         +3.9 ps          +13.2 ps
cells (taps, fill, memories aside)     60,853           61,398           62,036
router violations                      0                0                0
=====================================  ===============  ===============  ================

After the patch, 67 paths from the term selects through the new Q multiplexers missed at SS:
the copy's cells are of the sizes that synthesis chose without wires, and the select decode of
the old logic, which they now share, gained their loads. The repair added 626 buffers and
resized 47 patch cells for setup, and added four buffers for slew and eight for hold, 638 cells
in all. Hold missed the margin at seven ends (worst +2.3 ps, on the new TERM_CONJ register's
port path), and the repair took 69 seconds.

.. image:: ../doc/pimb_eco_cells.png
   :width: 640
   :alt: the ECO layout eco-10 with its 2,148 new cells in red, most of them in the output selector east of centre

The picture (``make eco-picture`` on eco-10) shows the 2,148 cells that the 1.0 layout does not
have: the new Q multiplexers and term registers east of centre beside the delay line, and the
read path and TERM_CONJ registers towards the north edge, with the setup repair's buffers along
the patch's paths.

What failed on the way
----------------------

The names eco-1 to eco-10 are the order of the layout runs: eco-1 to eco-9 in one session,
eco-10 in the next.

- The first comparison found 681 points different, 584 of them memory inputs. The reader of the
  memories' bus connections kept a backslash on every bit's net name, so those nets had no
  driver. Fixed in the reader; a net without a driver now stops the comparison.
- Yosys's SAT proofs left every point unproved with undefined values modelled, and without them
  took minutes per point on the NCO correction multipliers. ABC's equivalence check on batches
  of 64 points, halved on a difference, decides all 3,130 candidates in about three minutes.
- eco-1 and eco-2: the database writes the brackets of a name escaped, so the patch found only
  one of the 97 points on the start registers and swept five cells. After the fix, eco-3 removed
  the old cones, but its 1,806 new cells piled where the means of their connections met:
  the legalizer moved 662 of them over 12 rows, global routing left 793 tracks of overflow, and
  detailed routing still had about 700 violations after 36 iterations. Stopped.
- eco-4 reused every old net that the copy's cones also compute. It cut the patch to 1,235
  cells, but the reused nets kept most of the old Q multiplexers alive beside the new ones:
  1,067 tracks of overflow and 5,894 violations in the first iteration. Stopped. Reuse is now
  limited to old logic that an unchanged register still reads.
- eco-5 placed new cells on the removed cells' sites (620 of 1,510 found one). All 2,422
  violations of its ninth iteration lay in one 20 um square at (120, 40) um. eco-6 kept two
  free sites beside every new cell, which did not help (767 tracks, 1,349 violations in a 10 um
  square). Both stopped.
- eco-7 capped the new cells at 20 in any 5 um square: 227 tracks of overflow, and detailed
  routing reached zero violations in three iterations.
- The repair stage twice stopped on overlaps of fill with cells. Fill was put back beside patch
  cells that the repair had widened, and the repair itself had moved start cells by one site to
  make room for its buffers. Patch cells are now legalized with the buffers, and start cells are
  locked before the repair. That layout, eco-8, failed one check of its sign-off run: 28 inputs
  on one net of the old APB decode, which now drives 27 patch cells, saw a slew of up to
  0.343 ns against 0.32 ns at SS. The flow's own report showed the same net, but the stage had no
  slew repair. Slew repair ahead of the setup repair left 53 endpoints up to 126 ps short, so it
  now follows the setup repair, with a fifth of the limit in hand. That layout, eco-9, passed 29
  checks of its sign-off run signoff-eco-1 and missed the goal on nets rerouted: 7,300 against
  the ceiling of 6,040. Its patch stage gave the same DEF at six and at eight threads.
- The miss came from the hold repair of eco-9, which added 1,197 buffers. Only seven ends were
  under the 13 ps margin after the patch. In a trial session on the same database, the hold
  repair had 8 buffers after its first pass. Its table reported a worst hold above the margin
  from the second pass on (+13.6 ps, then +14.1 ps). Passes 2 to 8 still added 1,189 buffers on
  1.0 paths that met the margin, 795 of them on scan inputs (excerpt in ``tools/logs``). The
  router's hold repair pads ends that meet the margin with little to spare, which no limit of
  the block asks for. An earlier trial at a 10 ps margin added 1,188 buffers, which fits the
  same cause. A count of the two final DEFs gave 3,337 new nets, 965 gone, 374 with changed pins
  and 2,624 rewired with the same pins. Of those 2,624, 1,443 had been rewired by the repair's
  route alone, around its buffers.
- eco-10 keeps the patch stage of eco-9. Its repair pads only the ends under the margin, through
  a hook of the tools (``tools/README.rst``). It added 8 hold buffers. The layout rewires 4,993
  nets of 1.0: 2,148 new, 965 gone, 352 with changed pins and 1,528 rewired with the same pins.
  The setup repair is unchanged. eco-10 is the layout recorded here.

Sign-off
--------

Run signoff-eco-1 (``signoff run signoff/pimb_eco.toml --record`` on eco-9, 40 minutes) passed
29 checks and failed one goal, nets_rerouted: 7300 (at most 6040). That miss then stood in
``signoff/pending`` as the first attempt.

Run signoff-eco-2 (the same command on eco-10, 40 minutes) passed the same 29 checks in
``func``, ``shift`` and ``capture`` at SS, TT and FF, among them equiv (the ECO netlist against
the copy's), rtl (against the patched RTL), frozen, crossings, slack, electrical, DRC and LVS,
and every goal. It failed only because the pending row of the miss no longer matched a failure::

    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row pimb-eco:goals:nets_rerouted: remove the row
    SIGNOFF FAIL pimb-eco (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

The row was then removed, and ``signoff/pending`` is empty. The release runs (record Release
1.1) sign off the configuration as committed.

========================================  ===================  ===================
figure (sign-off)                         1.0 (signoff-9)      1.1 (signoff-eco-2)
========================================  ===================  ===================
setup at SS                               +35.8 ps             +35.8 ps
hold, worst of every mode and corner      +13.9 ps             +11.9 ps
latency, throughput                       21, 500.00           21, 500.00
cells after routing                       60,853               62,036
cell area                                 8,698.4 um2          8,831.3 um2
power (workload, memories estimated)      84.8 mW              85.3 mW
static IR drop                            2.25 % VDD           2.24 %
cells added, removed, resized, moved      none                 2,148, 965, 0, 0
nets rerouted                             none                 4,993
========================================  ===================  ===================

The worst setup path lies in logic that the ECO did not touch, so it matches 1.0. The worst hold
path, +11.9 ps at FF, is a scan hop of 1.0 logic into ``u_swap.u_pending.q[387]``. In eco-9 the
repair had padded that hop, and in the flow's timing of eco-10 it had at least +13.2 ps. The
goals pass: cells moved 0, cells added 2,148 against 3,775, and nets rerouted 4,993 against
6,040. Both ceilings were set before the first run, from the patch's 1,510 synthesized cells.

``make own-checks-eco`` passed on eco-9 and again on eco-10, each check with its bad-input test:
the floorplan and pin checks on the final DEF (chains balanced at 473 to 476 and 528 flops),
scan shift through all 16 chains, the trace refusing a chain on both clocks, outputs known after
reset on the copy's synthesized netlist and on the ECO netlist, SLVT 16.0 % (eco-9) and 16.3 %
(eco-10), the reset stages, and the views against signoff-eco-1 and signoff-eco-2. The views check first refused to run, because the ECO's report names
two layouts, the start and the timed one; it now takes the timed one as the configuration
names it.

Not checked or open
-------------------

- Hold at sign-off is +11.9 ps on eco-10, against +13.9 ps on 1.0: the repair no longer keeps
  more than the margin in hand on 1.0 paths that meet it. The target of +10 ps holds, with
  1.9 ps to spare.
- The core reset's clear of the active conjugate bits cannot be seen at the ports: after a core
  reset every slot is idle and every term zero until a swap loads a new TERM_CONJ with the rest.
  A bench mutant that drops that clear passes every run. The equivalence check of the ECO
  netlist against the patched RTL covers it.
- Chains 5 to 12 gained two core flops each and chain 15 eight, so every chain keeps its
  inversion parity; the lengths are 473 to 476 on the core chains and 528 on chain 15. The
  chain table in ``views/1.1`` gives each.
