Low-power respin at 1.0 GHz
===========================

The respin is the revision 1.1 function at 1.0 GHz with gated memory clocks, the table-read rule
and spare cells, in release 1.1's outline, pins and supply pins. It is built by the release 1.0
stages from ``flow/low.tcl`` in ``build/low``, from its own copy of the sources (the revision 1.1
patches, ``fast/bench.patch`` and ``low/rtl.patch``), synthesized against
``constraints/low/func.sdc``, and signed off by configuration ``pimb-low``. Its second routed
layout, low-2, passed the whole sign-off (signoff-low-2, ``--record``) at 65.7 mW against the
goal of 76.8 mW, with +35.7 ps of setup at SS and +14.0 ps of hold at FF.

All runs used 8 threads, but the trial low_join3 and the measures, which used 2 to 4 and decided
nothing that the thread count could change. low-2 and signoff-low-2 come from the sources of
commit 594e1cd and the flow and settings of b57dd39, built by the make rules of 1aa93a1, and
``views/4.0`` was committed from low-2 in 71f6703. low-1 came from the same files but the spare
cell script, which had the one fault described below. A clean clone of 95fd1d0 rebuilt low-2 bit
for bit.

Sources and bench
-----------------

``low/rtl.patch`` changes two files of the revision 1.1 copy. In ``pimb_delay_line`` each bank's
three memories take their clock from a clock gate enabled by the bank's registered enable. In
``pimb_nco`` the table is enabled and clocked only on the strobe, in reset, for a port access and
while the refresh bit is set, which a table write sets and the next lookup clears. Both gates
are the existing wrapper ``pimb_clock_gate`` with ``scan_en`` as test enable. The copy's bench
passes every run at 1.0 ns (15 of 15), with latency 21 and 500 samples per 1,000 cycles, and
coverage is as in 1.1 (lines 100 %, branches 99.53 %).

``make low-bench-faults`` runs the copy with the refresh taken out of the lookup request (one
line) beside the respin, at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - copy
     - ``test=workload``
     - ``test=tables``
   * - without the refresh
     - fails, 8 errors (sample 0 mixes with the phasor read in reset)
     - fails, 13 errors (8 in "tables loaded while idle", 5 in "tables after core reset")
   * - respin
     - passes
     - passes

``make low-bench-mutants`` draws the sign-off's mutants on the revision 1.1 copy and on the
respin at 1.0 ns. Both catch 29 of 30 and 20 of 20 in control, and the one survivor is the same.
The draws differ in four mutants each, because the patch adds expressions that the draw ranks.
The respin's own four (the table enable, the memory's chip enable, the gate's enable and the
lookup request stuck or inverted) are all caught. The 48 mutants that both draws hold keep the
same verdict.

Early power estimate
--------------------

``make low-memory-duty`` counts each memory's enabled cycles over the workload's traffic window
(63,051 to 68,121 ns, 5,070 cycles) with a probe bound into the memory wrappers:

.. list-table::
   :header-rows: 1

   * - memories
     - enabled cycles
     - clocked share
   * - each table
     - 2,500
     - 49.3 %
   * - each bank 0 memory
     - 1,280
     - 25.2 %
   * - each bank 1 memory
     - 1,220
     - 24.1 %

The delay-line banks run at a quarter of the cycles, not the half that the plan assumed,
because the workload programs a delay of 0: its samples take the path around the memories, and
only the writes reach them. ``make low-power-estimate`` then prices the tree stage of low-2 at
TT with placement parasitics, every data net at 0.1 toggles a cycle, and each gated memory clock
in its share. It gave 55.2 mW with the gates and 73.0 mW with every memory clocked in every
cycle, the per-macro estimate of 26 mW included in both. Its memories' part (10.7 mW) equals the
sign-off's within 0.2 mW, while its combinational part is 9 mW low, because of the flat default
activity. The gates' effect was thus known before routing, and the sign-off figure decided.

Power by part
-------------

The sign-off's groups at the workload (TT, memories estimated), eco-10 against low-2:

.. list-table::
   :header-rows: 1

   * - group
     - eco-10 (signoff-eco-6)
     - low-2 (signoff-low-2)
     - change
   * - memories, Liberty
     - 28.5 mW
     - 10.8 mW
     - -17.6 mW
   * - memories, per-macro estimate
     - 26.0 mW
     - 26.0 mW
     - 0
   * - combinational
     - 17.2 mW
     - 15.6 mW
     - -1.6 mW
   * - sequential
     - 9.8 mW
     - 9.8 mW
     - 0
   * - clock tree
     - 3.9 mW
     - 3.5 mW
     - -0.4 mW
   * - total
     - 85.3 mW
     - 65.7 mW
     - -19.6 mW (-23 %)
   * - leakage, inside the parts above
     - 1.46 mW
     - 1.43 mW
     -

Each lever's gain, from the sign-off's power of each instance (``power/instances.tsv``), grouped
by instance:

.. list-table::
   :header-rows: 1

   * - lever
     - instances
     - eco-10
     - low-2
     - gain
   * - delay-line clock gates
     - six delay-line memories
     - 17.16 mW
     - 4.92 mW
     - 12.25 mW
   * - table clock gates and the table-read rule
     - four tables
     - 11.31 mW
     - 5.91 mW
     - 5.40 mW
   * - table-read rule, logic
     - the NCOs' registers and logic
     - 2.43 mW
     - 2.18 mW
     - 0.25 mW
   * - release 2.0's hold settings
     - hold cells (9,418 and 6,998)
     - 1.73 mW
     - 0.68 mW
     - 1.04 mW
   * - memory clock gates and buffers
     - the six gates and ten memory buffers
     - 0.19 mW
     - 0.08 mW
     - 0.11 mW
   * - spare cells
     - 572 cells, 88 of them clocked flops
     - 0
     - 0.11 mW
     - -0.11 mW
   * - the rest
     - every other instance
     - 26.52 mW
     - 25.82 mW
     - 0.70 mW

The two memory gates give 17.7 mW of the 19.6 mW, against 13.7 mW planned, because the banks
are clocked in a quarter of the cycles. Each gated table still costs 1.48 mW and each bank
memory 0.82 mW. The kit's memory model charges 1.345 pJ on each clock edge whatever its chip
enable does, which is what makes an ungated idle cycle as costly as an access. A real macro
spends less in an idle cycle, so part of the memories' saving is the model's. The per-macro
estimate of the specification (3 mW and 2 mW) does not depend on the clock and is added
unchanged.

The rest fell by 0.7 mW, beside 12 % less signal wire (372,240 um against 424,644 um); the
parts of that were not separated.

Register clock gating
---------------------

The register groups whose clock is not gated were listed from low-1's final DEF, each flop's
clock traced back through the tree to a clock gate or the port (5,583 gated flops, 2,158 not,
4.6 mW and 5.1 mW). Most of the ungated ones are the multipliers' pipeline registers, which
take new operands in both passes of every sample. One group loads in every cycle while its value
changes once a sample: the NCOs' lookup registers (``quadrant``, ``fraction``, ``odd_half``,
``upper_half`` and ``slope``), 112 flops that draw 0.24 mW in all. A gate would save at most
half of that, under 0.2 % of the total, less its own power, so no further gating was added.

SLVT recovery
-------------

``make low-slvt-recovery`` (``scripts/slvt_recovery.py``) takes each SLVT cell's leakage as the mean of its Liberty
states and compares it with its LVT twin's. It is the most that a swap of every SLVT cell could
save, whatever timing allows:

.. list-table::
   :header-rows: 1

   * - corner
     - low-2, 9,025 SLVT cells (15.3 %)
     - as LVT
     - recovery, at most
   * - SS (0.63 V, 100 C)
     - 0.875 mW
     - 0.137 mW
     - 0.738 mW
   * - TT (0.70 V, 25 C)
     - 0.144 mW
     - 0.014 mW
     - 0.129 mW
   * - FF (0.77 V, 0 C)
     - 0.092 mW
     - 0.008 mW
     - 0.084 mW

At TT, where the goal is judged, the recovery is 0.2 % of the total, so it was not made and the
goal does not rest on it. ``make low-leakage`` gives the standard cells' leakage of low-2 as
1.055 mW at SS, 0.143 mW at TT and 0.086 mW at FF, with 1.289 mW from the memories' view.

Memory clock gates in the tree
------------------------------

The tree stage takes each of the six gates off the clock with the memories, builds the register
tree, inserts each memory's buffer at its pin behind the gate, places the gate amid those
buffers and joins its clock pin to the nearest free tree buffer of height 2 (``reports/8_cts/
memory_clocks.rpt``). The memories are thus clocked through one gate and one buffer below a
height-2 buffer, where the registers have one leaf buffer, so they are clocked later than the
registers. The memory pins of the second and third delay-line columns face row-free channels,
so their buffers stand up to 57 um away at the nearest row, as in the released layouts.

.. list-table::
   :header-rows: 1

   * - low-2, flow, ``core_clk`` at SS
     - mean
     - least
     - greatest
   * - registers (7,210, the spare flops included)
     - 231.8 ps
     - 215.4 ps
     - 245.0 ps
   * - memories (10)
     - 285.5 ps
     - 231.0 ps
     - 338.6 ps

The trial low_join3 (``flow/low_join3.tcl``, the same layout with the gates joined at height 3,
``make low_join3-final``) clocked the memories 21 ps earlier on average (264.4 ps), with 390 fewer
hold cells on functional paths (2,405 against 2,795) and 13 ps less setup at SS in the flow
(+19.9 ps against +33.1 ps). Either height meets every target. The respin keeps height 2, as the
plan sets it.

Memory-pin slack by class, as the sign-off timed it in ``func`` (``make low-memory-slack``,
``scripts/memory_slack.py``), beside route-5 (signoff-14):

.. list-table::
   :header-rows: 1

   * - class
     - route-5, setup at SS
     - low-2, setup at SS
     - route-5, hold at FF
     - low-2, hold at FF
   * - table address
     - +51.6 ps
     - +91.1 ps
     - +37.8 ps
     - +18.2 ps
   * - table write data
     - +621.4 ps
     - +459.0 ps
     - +29.4 ps
     - +15.4 ps
   * - table write enable
     - +381.8 ps
     - +408.9 ps
     - +48.4 ps
     - +35.8 ps
   * - table chip enable
     - tied high
     - +242.2 ps
     - tied high
     - +40.6 ps
   * - table read data into the word register
     - +571.6 ps
     - +518.0 ps
     - not in the FF table
     - not in the FF table
   * - delay-line address
     - +595.5 ps
     - +297.8 ps
     - +35.3 ps
     - +43.6 ps
   * - delay-line write data
     - +391.3 ps
     - +231.4 ps
     - +47.5 ps
     - +17.6 ps
   * - delay-line write enable
     - +612.7 ps
     - +328.5 ps
     - +35.1 ps
     - +69.8 ps
   * - delay-line chip enable
     - +554.7 ps
     - +377.7 ps
     - +38.6 ps
     - +66.1 ps
   * - memory clock gate enables
     - none
     - +326.8 ps
     - none
     - +62.7 ps

The memory inputs keep at least +15.4 ps of hold at FF, against +29.4 ps on route-5: the later
memory clock has taken 14 ps of it, and the hold repair's larger margin at the memory pins
(35 ps after the tree) kept the rest. Setup into the memories has grown at the table address,
the tightest class of route-5, and shrunk elsewhere with room to spare. The gate enables are
timed as gating checks, with +326.8 ps of setup and +62.7 ps of hold.

Hold cells
----------

``make low-hold-cells`` on low-2, beside the released layouts (record Speed grade at 1.1 GHz):

.. list-table::
   :header-rows: 1

   * - class
     - route-5 (1.0)
     - eco-10 (1.1)
     - compact-2 (2.0)
     - fast-1 (3.0)
     - low-2 (4.0)
   * - scan hops
     - 6,263, 495.7 um2
     - 6,269, 496.1 um2
     - 3,290, 193.0 um2
     - 3,303, 194.7 um2
     - 4,185, 245.3 um2
   * - scan inputs
     - 39, 3.4 um2
     - 39, 3.4 um2
     - 18, 1.4 um2
     - 18, 1.4 um2
     - 18, 1.5 um2
   * - functional
     - 3,108, 257.2 um2
     - 3,110, 257.3 um2
     - 2,107, 140.3 um2
     - 1,696, 114.9 um2
     - 2,795, 209.3 um2
   * - total
     - 9,410, 756.3 um2
     - 9,418, 756.9 um2
     - 5,415, 334.7 um2
     - 5,017, 311.0 um2
     - 6,998, 456.1 um2

Two causes add about 2,000 cells to fast-1's count. The route hold margin is 16 ps, 3 ps above
the others', because fast-1's router read its APB inputs 3 ps better than the sign-off did; more
scan hops fall under it (4,185 against 3,303). The memories are clocked later than their
registers, so their inputs need more delay (734 of the functional cells are the kit's largest
delay cell, HB4). The hold cells still cost only 0.68 mW, 1.04 mW less than eco-10's.

Spare cells
-----------

``make low-spare-cells`` on low-2 (``reports/spare_cells/spare_cells.rpt``):

::

   spare cells 572 in 44 groups, 66.72 um2
   27510 core points, 21882 of them outside the 10 memories
   farthest point from the nearest spare of each cell (um, Manhattan):
   cell                     count  area um2  any point  off memories
   AO22x1_ASAP7_75t_L          44      5.77       91.0          74.0
   BUFx2_ASAP7_75t_L           88      6.42       91.4          74.4
   DFFHQNx1_ASAP7_75t_L        88     25.66       88.6          71.6
   INVx2_ASAP7_75t_L           88      5.13       91.9          74.9
   NAND2x1_ASAP7_75t_L         88      7.70       93.1          76.1
   NOR2x1_ASAP7_75t_L          88      7.70       92.4          75.4
   OAI22x1_ASAP7_75t_L         44      6.42       90.5          73.5
   TIELOx1_ASAP7_75t_L         44      1.92       93.6          76.6
   clock load 88 flop clock pins, 0.461 fF each at SS, 40.6 fF
   power at the workload, TT: internal 107.32 uW, switching 0.00 uW, leakage 0.58 uW, total 107.90 uW

The farthest points off the memories lie in the channels between the delay-line columns and at
the east edge beside them, where no group may stand. The 88 spare flops hang on 44 leaves of
the core tree, two a group, and add 40.6 fF to it. The spare cells draw 0.11 mW at the workload,
almost all of it the flops' clock pins, and their leakage is 0.58 uW at TT.

Closure of low-2
----------------

low-2 (``make low-final low-gds low-views``, final DEF SHA-256 ``7a6114b6...``) by stage, in the
flow's own timing:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells, area, SLVT
     - hold cells
   * - placed (ideal clocks)
     - +38.7 ps
     - not timed
     - 51,202 placed
     - 0
   * - tree
     - +12.4 ps
     - +12.0 ps
     - 54,909, 8,244.5 um2, 15.1 %
     - 2,723
   * - global route
     - +22.5 ps
     - +12.5 ps
     - 57,901, 8,428.2 um2, 15.6 %
     - 5,588
   * - routed and repaired
     - +33.1 ps
     - +15.4 ps
     - 59,100, 8,498.0 um2, 15.3 %
     - 6,791

Global routing ended without overflow, and the router left no violation. No ECO stage was
needed.

Sign-off run signoff-low-2 (``make signoff-low SIGNOFF_FLAGS=--record``) ended::

   PASS  slack        66 of 66 items passed, 725 s
   PASS  corners      14 of 14 items passed, 727 s
   PASS  power        4 of 4 items passed, 1546 s
   PASS  constrained  26 of 26 items passed, 1660 s
   PASS  ir           2 of 2 items passed, 2039 s
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pimb-low: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its worst setup paths at SS in ``func`` run from a phasor into the mixer::

   0.0357  u_nco (g_nco[3]) phasor_q[3] to u_mixer (g_mixer[3]) cross_iq[30]
   0.0457  u_nco (g_nco[3]) phasor_q[3] to u_mixer (g_mixer[3]) cross_iq[21]
   0.0487  u_mixer (g_mixer[2]) wait_i[2] to cross_iq[30]
   1.6032  u_apb.u_term_sel.q[30] to u_swap.u_pending.q[382]   (APB to core, 1.8 ns bound)

Its worst hold, +14.0 ps at FF, is ``scan_in[8]`` into the shift input of
``u_core_reset.released_q``. Hold is +35.9 ps at SS and +22.5 ps at TT.

The crossbar transfers as the sign-off timed them (``make low-crossbar-paths``) are single-cycle,
with no exception, and the worst has +452.1 ps:

.. list-table::
   :header-rows: 1

   * - transfer
     - endpoints
     - setup
     - hold
   * - rank A products, crossbar B, rank B operands
     - 192
     - +587.8 ps
     - +143.7 ps
   * - rank B products, crossbar A, rank A operands
     - 192
     - +452.1 ps
     - +145.5 ps
   * - level 0 product holds, crossbar A, rank A operands
     - 192
     - +579.5 ps
     - +132.6 ps
   * - level 1 product holds, crossbar B, rank B operands
     - 192
     - +604.4 ps
     - +136.2 ps

Every own check passed on low-2 (``make own-checks-low``), each with its bad-input test: the
floorplan check on the floorplan, placement and final layout, the outline and pins against
release 1.1's abstract on the placed DEF and on the abstract written from low-2, scan shift
through all 16 chains, the chain trace with its lengths and parities and its rule for flops
without scan (5 with an asynchronous set or clear, 88 spare flops; a spare renamed out of the
prefix is refused), outputs known after reset, the SLVT share, the reset stages, the
global-route guard and the views against the sign-off. ``views/4.0/pimb.lef`` is byte for byte
``views/1.1/pimb.lef``.

What failed
-----------

low-1, the first routed layout, had every spare flop's clock pin unconnected. The insertion
script skipped input pins whose signal type is not SIGNAL, and a flop's CLK is of type CLOCK, so
the pin was neither tied nor clocked. signoff-low-1 failed on it twice: the structure check
(88 undriven pins, ``spare_00_dffhqn_0.CLK`` and 87 more) and the constrained check (88 register
clock pins with no clock, in every mode), besides the views not yet committed and the missing
record row. Every other check passed, at 65.6 mW. The script now clocks every input of type
CLOCK, ties every other input, and stops on any input left unconnected. low-2 was built from the
placement stage on with that fix.

Against releases 1.1 and 3.0
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - eco-10 (1.1)
     - fast-1 (3.0)
     - low-2 (4.0)
   * - ``core_clk`` period
     - 1,000 ps
     - 909 ps
     - 1,000 ps
   * - power at the workload (TT, memories estimated)
     - 85.3 mW
     - 91.4 mW, an upper bound
     - 65.7 mW
   * - setup at SS, hold at FF (sign-off)
     - +35.8 ps, +11.9 ps
     - +24.6 ps, +10.6 ps
     - +35.7 ps, +14.0 ps
   * - cells synthesized, routed (taps, fill and memories aside), routed area
     - 49,111; 62,036; 8,831 um2
     - 50,482; 58,540; 8,438 um2
     - 48,710; 59,100; 8,498 um2
   * - SLVT share (flow)
     - 16.3 %
     - 16.2 %
     - 15.3 %
   * - hold cells, area
     - 9,418, 756.9 um2
     - 5,017, 311.0 um2
     - 6,998, 456.1 um2
   * - static IR drop, worst rail
     - 2.24 %
     - 2.47 %
     - 1.38 %
   * - ``core_clk`` mean arrival at SS, TT, FF (sign-off)
     - 218.6, 162.4, 130.6 ps
     - 213.6, 158.6, 127.6 ps
     - 216.0, 161.0, 129.8 ps
   * - ``core_clk`` tree skew, port-register skew at SS (sign-off)
     - 34.2 ps, 9.2 ps
     - 58.4 ps, 26.6 ps
     - 26.5 ps, 7.6 ps
   * - ``apb_clk`` mean arrival at SS, TT, FF (sign-off)
     - 120.7, 88.7, 71.0 ps
     - 118.7, 89.9, 73.6 ps
     - 119.0, 89.5, 73.0 ps
   * - signal wire, vias
     - 424,644 um, 647,484
     - 385,227 um, 591,053
     - 372,240 um, 583,930
   * - stock DRC markers not judged
     - 26,288
     - 18,756
     - 19,161

The layout picture is ``doc/pimb_low_routed.png`` (``make low-picture-doc
PICTURE_DOC=doc/pimb_low_routed.png``).

.. image:: ../doc/pimb_low_routed.png
   :width: 480
   :alt: routed layout of low-2

Not run or not checked
----------------------

- The mutant proofs hold for the 1.0 RTL and were not run on the respin's copy, as for 1.1, 2.0
  and 3.0.
- DRC ran on 62 of the die's 308 windows, and the 19,161 markers in rules that stock blocks also
  break were not examined rule by rule.
- The early estimate's combinational power rests on a flat default activity and is 9 mW below
  the sign-off's.
- Release 4.0 has not been made. ``make signoff`` was started on a clean clone of 95fd1d0 beside
  the project, with an empty build folder, and was still running its last own checks when the
  session had to end, so it is no release run. It had rebuilt route-5 (``437b97c3...``), eco-10
  (``bf40badb...``), compact-2 (``49769a89...``), fast-1 (``2d4c5999...``) and low-2
  (``7a6114b6...``) bit for bit, with ``views/4.0`` rebuilt byte for byte, passed the own checks
  of 1.0, 1.1, 2.0 and 3.0, and given SIGNOFF PASS for ``pimb`` (30 checks), ``pimb-eco`` (31),
  ``pimb-compact`` (30), ``pimb-fast`` (30) and ``pimb-low`` (30, its record check included).
  ``signoff run signoff/pimb_low.toml --release`` was not run.
