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
of each limit in hand, then hold, on the extracted wires, with every start cell locked and
untouchable, so that only buffers are added and only patch cells are resized. Its database takes the place of the routed stage, and the 1.0 final stage, GDS and
views run on it unchanged (``make eco-final``).

=====================================  ===============  ===============  ===============
figure                                 1.0 (route-5)    after the patch  after the repair
=====================================  ===============  ===============  ===============
setup at SS, flow                      +35.8 ps         -435.2 ps        +27.9 ps
hold, worst of SS and FF, flow         +13.9 ps         +3.9 ps          +14.1 ps
cells (taps, fill, memories aside)     60,853           61,398           63,225
router violations                      0                0                0
=====================================  ===============  ===============  ===============

After the patch, 67 paths from the term selects through the new Q multiplexers missed at SS:
the copy's cells are of the sizes that synthesis chose without wires, and the select decode of
the old logic, which they now share, gained their loads. The repair added 626 buffers and
resized 47 patch cells for setup, added four buffers for slew and 1,197 for hold, 1,827 cells
in all.

.. image:: ../doc/pimb_eco_cells.png
   :width: 640
   :alt: the ECO layout with its 3,337 new cells in red, most of them in the output selector east of centre

The picture (``make eco-picture``) shows the 3,337 cells that the 1.0 layout does not have: the
new Q multiplexers and term registers east of centre beside the delay line, the read path and
TERM_CONJ registers at the north edge, and the repair's buffers spread over the array.

What failed on the way
----------------------

The layout runs were made one after another in this session; the names eco-1 to eco-8 are their
order.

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
  now follows the setup repair, with a fifth of the limit in hand. eco-9 is the run recorded here.
  Its patch stage gave the same DEF at six and at eight threads.

Sign-off
--------

Run signoff-eco-1 (``signoff run signoff/pimb_eco.toml --record`` on eco-9, 40 minutes) passed
29 checks in ``func``, ``shift`` and ``capture`` at SS, TT and FF, among them equiv (the ECO
netlist against the copy's), rtl (against the patched RTL), frozen, crossings, slack,
electrical, DRC and LVS, and failed one goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 7300 (at most 6040)
    SIGNOFF FAIL pimb-eco (not signed off): 29 passed; failed: goals

========================================  ===================  ===================
figure (sign-off)                         1.0 (signoff-9)      1.1 (signoff-eco-1)
========================================  ===================  ===================
setup at SS                               +35.8 ps             +35.8 ps
hold, worst of every mode and corner      +13.9 ps             +13.9 ps
latency, throughput                       21, 500.00           21, 500.00
cells after routing                       60,853               63,225
cell area                                 8,698.4 um2          8,918.1 um2
power (workload, memories estimated)      84.8 mW              85.5 mW
static IR drop                            2.25 % VDD           2.24 %
cells added, removed, resized, moved      none                 3,337, 965, 0, 0
nets rerouted                             none                 7,300
========================================  ===================  ===================

The worst setup and hold paths lie in logic that the ECO did not touch, so both match 1.0. The
goals on cells moved (0) and cells added (3,337 against 3,775) pass. The ceiling on nets
rerouted, four times the patch's 1,510 synthesized cells, was set before the run and is missed
by 1,260 nets: each of the repair's 1,827 buffers splits a net, and 1,197 of them pad hold on
paths all over the die, against the 1.0 routed repair's 13 ps margin, as the 1.0 flow's own
routed repair did with 1,065 buffers. The miss stands in ``signoff/pending``, after this one
attempt.

``make own-checks-eco`` on eco-9 passed, each check with its bad-input test: the floorplan and
pin checks on the final DEF (chains balanced at 473 to 476 and 528 flops), scan shift through all
16 chains, the trace refusing a chain on both clocks, outputs known after reset on the copy's
synthesized netlist and on the ECO netlist, SLVT 16.0 %, the reset stages, and the views
against signoff-eco-1. The views check first refused to run, because the ECO's report names
two layouts, the start and the timed one; it now takes the timed one as the configuration
names it.

Not checked or open
-------------------

- The nets-rerouted goal above. Of the repair's 1,197 hold buffers, 795 drive scan inputs and
  315 data inputs of start flops, and only 13 drive new flops: the repair pads 1.0 paths whose
  hold, in the flow's view after the patch's incremental route, fell below the 13 ps margin that
  the 1.0 routed repair used (worst +2.3 ps before the repair, on a new port path; +14.2 ps in
  the 1.0 flow). A repair to 10 ps on the same patch, tried once and not kept, still added
  1,188 hold buffers, so the margin is not the cause: over a thousand old paths lose hold in
  the flow's view after the patch's incremental route. Why is not yet found.
- The core reset's clear of the active conjugate bits cannot be seen at the ports: after a core
  reset every slot is idle and every term zero until a swap loads a new TERM_CONJ with the rest.
  A bench mutant that drops that clear passes every run. The equivalence check of the ECO
  netlist against the patched RTL covers it.
- Chains 5 to 12 gained two core flops each and chain 15 eight, so every chain keeps its
  inversion parity; the lengths are 473 to 476 on the core chains and 528 on chain 15. The
  chain table in ``views/1.1`` gives each.
