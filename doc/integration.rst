Galaxite-PIMB integration notes
===============================

Galaxite-PIMB is one flat ASAP7 hard macro, level ``pimb``, with a 1.0 GHz ``core_clk``, an APB3
slave on a 100 MHz ``apb_clk`` and ten SRAMs. The whole sign-off command passed on the current
RTL and the routed layout (run signoff-5). Figures name the view or run they come from. Port
behaviour and cycle rules are in the interface note (Galaxite-PIMB interface), and we do not
repeat them here.

Hand-off views
--------------

No view is committed. Every one is built from the checkout into ``build/pimb/final/``, and
``make final gds views`` builds them all. ``make signoff`` builds the same views and then runs the
sign-off on them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - target
   * - ``build/pimb/final/pimb.def``
     - the routed layout, with taps, fill and supply grid
     - ``final``
   * - ``build/pimb/final/pimb.lef``
     - abstract: outline, pins and obstructions
     - ``final``
   * - ``build/pimb/final/pimb.v``
     - the final netlist, without taps, fill and decaps, and without supply ports
     - ``final``
   * - ``build/pimb/final/pimb.sdc``
     - the ``func`` constraints as the timer holds them after the clock tree, with the port
       delays tied to their reference registers and with the driving cells
     - ``final``
   * - ``build/pimb/final/pimb.gds``
     - the layout stream, with the ten memories as empty cells
     - ``gds``
   * - ``build/pimb/final/views.sdc``
     - the ``func`` constraints without the driving cells, from which the models are written
     - ``views``
   * - ``build/pimb/final/pimb_slow.lib``, ``pimb_slow.spef``
     - timing model and parasitics, SS corner
     - ``views``
   * - ``build/pimb/final/pimb_fast.lib``, ``pimb_fast.spef``
     - timing model and parasitics, FF corner
     - ``views``

The netlist, LEF and SDC are written in the same session as ``pimb.def``. The sign-off report of
signoff-5 records the hashes of ``pimb.def`` and ``pimb.gds``, and the files in the build folder
match them. The ``gds`` target also writes the KLayout technology file ``pimb.lyt`` beside the
stream.

Outline and placement
---------------------

=====================  ===================================================
item                   value (LEF and sign-off report)
=====================  ===================================================
die                    213.84 x 135.27 um (28,926.1 um2)
core                   209.52 x 130.95 um, 2.16 um (eight rows) inside the die
LEF class              ``CLASS BLOCK``, ``FOREIGN pimb 0 0``, no ``SYMMETRY``
orientation            R0, long edge south
=====================  ===================================================

The chip places the macro unrotated. Its wide buses face south toward the carrier mixer and the
canceller, and a mirrored placement would turn them away.

Pins
----

The LEF has 450 pins: 448 signal pins, ``VDD`` and ``VSS``. The Liberty models and the netlist have
the same 448 signal pins (205 inputs, 243 outputs). Every signal pin is a 0.024 x 0.084 um
rectangle on M5 (vertical) at the die edge, on the M5 track pitch of 0.048 um. The east and
west edges carry no pins. Buses run LSB first in the order of the interface note, section Ports.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - x of the first and last pin (um)
     - pitch
     - count
   * - south
     - ``car0_i`` to ``car3_valid``
     - 2.352 to 58.944
     - 0.432 um (9 tracks)
     - 132 in
   * - south
     - ``bas0_i`` to ``bas7_q``, then ``bas_valid``
     - 66.288 to 204.528
     - 0.720 um (15 tracks)
     - 193 out
   * - north
     - APB, clocks, resets, test
     - 38.304 to 132.000
     - 0.768 um (16 tracks)
     - 73 in, 50 out

The north edge runs west to east in this order: ``apb_paddr``, ``apb_pwdata``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_rst_n``,
``scan_in[15]``, ``scan_out[15]``, ``apb_clk`` (x = 105.888), ``core_clk`` (x = 106.656),
``core_rst_n``, ``test_mode``, ``scan_en``, and then ``scan_in[k]``, ``scan_out[k]`` for k = 0 to
14.

Supply pins and the chip grid
-----------------------------

The block's grid has M1 and M2 rails along the rows, M5 and M6 straps paired at 10.8 um, and M7
strap pairs at 21.6 um. The M7 straps are the supply pins. The memories bring their supplies on
M4 bars, which M5 straps every 2.88 um pick up.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - west edges of the straps (um)
     - width
     - extent in y (um)
   * - ``VSS`` (``USE GROUND``)
     - M7, vertical
     - 7.288 + 21.6 k, k = 0 to 9
     - 0.544 um
     - 2.151 to 133.119
   * - ``VDD`` (``USE POWER``)
     - M7, vertical
     - 8.216 + 21.6 k, k = 0 to 9
     - 0.544 um
     - 2.151 to 133.119

Each pair is ``VSS`` to the west and ``VDD`` to the east, 0.384 um apart, ten pairs in all. In the
kit M8 runs horizontal and M9 vertical. The chip's M8 straps cross the ten pairs at right angles
and land on them with V7 vias, and its M9 feeds the M8.

The block's static drop is its own, measured from the M7 pins (run signoff-5):

========================  =========================================================
item                      value
========================  =========================================================
power                     83.7 mW, workload traffic window, TT, 0.7 V (estimate)
current                   about 120 mA per rail (83.7 mW / 0.7 V)
drop on ``VDD``           2.24 % (15.7 mV) at (31.5, 132.6) um, limit 3 % (21 mV)
drop on ``VSS``           2.21 % (15.5 mV) at (31.5, 90.2) um, limit 3 % (21 mV)
========================  =========================================================

The worst points lie beside the north-west table block. Both figures are estimates, because the
memories' power is the specification's 3 mW and 2 mW per macro (the memories account for 54.5 mW
of the total). The IR check held the whole length of every M7 strap at the ideal supply. The drop
in the chip's M8 and M9, and along the M7 straps between the chip's M8 crossings, is therefore
in the chip's budget and adds to the block's 2.24 % (the design review, finding B2, and the
specification, section Power grid and IR drop).

Routing layers and obstructions
-------------------------------

The block routes signals on M2 to M7 and its clock tree on M4 to M7. The sign-off report of
signoff-5 gives no wire on M1 and none above M7:

=====  ============  =====  ============
layer  wire (um)     layer  wire (um)
=====  ============  =====  ============
M2     60,171        M6     40,053
M3     100,355       M7     28,740
M4     73,767        M8     0
M5     62,831        M9     0
=====  ============  =====  ============

A read of ``build/pimb/final/pimb.gds`` also finds no shape above M7.

The LEF obstructs M1 to M7 and the four threshold-voltage implant layers (``LVTN``, ``LVTP``,
``SLVTN``, ``SLVTP``) over the whole outline, so the chip routes nothing through the block below
M8.

The LEF has no obstruction and no pin on M8 or M9, so a chip router sees both layers free over
the block. We keep them for the chip's power, as the statement of work sets. The block's
parasitics were extracted with nothing above M7, so chip signal wires on M8 over the block would
add coupling to its M7 wires that the sign-off did not see.

The pins lie inside these obstructions, as usual for a hard macro's abstract, and the twenty
M7 supply straps with them. A chip tool that will not drop a via into an obstruction must be
told to take the ``VDD`` and ``VSS`` pin shapes as connection points.

Clocks
------

=============  ==============  ==========  ==================================
pin            period, func    shift       pin capacitance, SS and FF models
=============  ==============  ==========  ==================================
``core_clk``   1.0 ns          10 ns       2.5 fF, 3.0 fF
``apb_clk``    10 ns           10 ns       7.2 fF, 7.7 fF
=============  ==============  ==========  ==================================

The two clocks are asynchronous. Every crossing inside the block passes a two-stage synchronizer
or is held stable while a synchronized flag qualifies it, with a 2 ns bound and no hold check
(the specification, section Timing targets). The chip may derive the clocks from one source or
two, and declares them asynchronous to each other.

Insertion delay, from the clock pin to the registers:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (sign-off, midway between early and late)
     - clock-tree path in the model, least to greatest (rise, 20 ps input slew)
   * - ``core_clk``
     - SS
     - 215.0 ps
     - 174.2 to 232.3 ps
   * - ``core_clk``
     - TT
     - 160.0 ps
     - no model
   * - ``core_clk``
     - FF
     - 128.6 ps
     - 109.2 to 136.4 ps
   * - ``apb_clk``
     - SS
     - 120.1 ps
     - 86.6 to 109.5 ps
   * - ``apb_clk``
     - TT
     - 88.2 ps
     - no model
   * - ``apb_clk``
     - FF
     - 70.5 ps
     - 54.0 to 69.0 ps

The sign-off report of signoff-5 gives a tree skew of 38.1 ps and a clock-pin slew of 32.2 ps at
TT (limit 60 ps). The registers on port paths lie within 17.1 ps of the mean on ``core_clk`` and
8.8 ps on ``apb_clk`` at SS, against limits of 50 ps and 500 ps. The flow's own timer, with
derates, puts the ``core_clk`` registers at 217.1 to 256.5 ps late at SS and 111.2 to 128.2 ps
early at FF (``build/pimb/reports/13_final/clocks.rpt``).

The port delays of the block's constraints count from the mean arrival, not from the clock pin.
A carrier that reaches its pin 400 ps after the block's registers see the clock edge meets the
budget, so the chip clocks the neighbours' port registers in step with the block's registers.
The chip's tree therefore balances ``core_clk`` at the macro pin against an insertion delay of
about 215 ps at SS, and ``apb_clk`` against about 120 ps. With the models in the chip's timer this
follows by itself, because the models carry the tree as clock-tree-path arcs.

The models give a minimum period of 966.1 ps for ``core_clk`` at SS and 564.4 ps at FF, and of
694.1 ps and 381.4 ps for ``apb_clk``. The 966.1 ps is the 1 ns period less the worst setup
slack of 33.9 ps that the flow's timer found in the session that wrote the SS model.

Port timing budgets
-------------------

The budgets are the specification's (section Timing targets). Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay (``-max``)
     - left inside the block
   * - ``car*`` in
     - ``core_clk``
     - 400 ps
     - 570 ps, pin to input register
   * - ``bas*`` out
     - ``core_clk``
     - 450 ps
     - 520 ps, output register to pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` in
     - ``apb_clk``
     - 4 ns
     - 5.97 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``apb_clk``
     - 4 ns
     - 5.97 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``core_clk``
     - 400 ps (40 %)
     -
   * - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``apb_clk``
     - 4 ns (40 %)
     -
   * - ``core_rst_n``, ``apb_rst_n`` in
     - own clock
     - 400 ps
     - 2 ns bound to the synchronizers

In ``shift`` every port has 4 ns (40 % of 10 ns), and ``scan_en``, ``test_mode`` and both resets
are held at 1. The APB reset has 400 ps rather than 40 % of ``apb_clk``, because the 2 ns reset
bound counts from the outside arrival and 4 ns would exceed it. The reset delays count from the
clock edge at the pin, not from the mean arrival.

The block was signed off with a ``BUFx4_ASAP7_75t_L`` driving every input, clocks included, and
4 fF on every output. The models cover other drivers and loads within their tables, up to
92.16 fF on an output and about 312 to 320 ps of input slew. At zero slew the SS model asks at
most 134.8 ps of setup and 130.1 ps of hold at a carrier pin, against the clock pin, and the
basis outputs switch 288.5 to 396.4 ps after the clock pin with 4 fF on them.

In ``pimb.sdc`` the port delays refer to the clock pin of one register near the mean arrival,
``u_datapath.u_rank_a.g_multiplier[1].u_multiplier.a_i[7]$_DFF_P_/CLK`` for ``core_clk`` and
``u_apb.u_access.q[12]$_DFF_P_/CLK`` for ``apb_clk``.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through a two-stage
synchronizer inside the block, so the chip needs no reset synchronizer of its own. Every other
register resets on a clock edge, because no ASAP7 scan flop has an asynchronous reset. The
synchronizer output passes two more registers before it reaches that logic, so a reset takes
effect from the third clock edge after the pin falls. The clocks must therefore run while a reset
is asserted, for at least three edges of its own clock.

- The core reset clears the sample counter, the phase accumulators, the delay-line fill count,
  STATUS, SWAP_SAMPLE, the frame slot and the active configuration, and drops an armed swap. It
  keeps the shadow, the tables and the delay-line words. The block holds the internal reset 64
  cycles after release, so a short pulse is enough. While it lasts, APB accesses to core
  resources end at once with PSLVERR.
- The APB reset clears the shadow, SWAP_AT, ARMED and the handshakes. The core keeps running on
  its active configuration, and a swap it has already accepted completes. An ARM written before
  that swap is done waits in the core until it is, and CANCEL cannot reach the earlier swap.

At power-up we assert both resets with both clocks running and release them in either order.
Software then waits for COMMAND.CORE_READY = 1 before it uses a core resource. The edges at which
carriers and APB accesses are first taken are in the interface note, sections Core reset and APB
reset.

The models keep setup and hold arcs on ``core_rst_n`` and ``apb_rst_n`` against their clocks,
because the model writer leaves out exceptions given with ``-to``, and both reset exceptions (the
2 ns bound and the false hold path) end on the synchronizers' clear pins. The chip times both
resets as asynchronous inputs, with a false path or a bound of its own.

Scan
----

Scan is full, in 16 chains that do not mix clocks. The ``apb_clk`` flops form chain 15, and the
``core_clk`` flops fill chains 0 to 14, balanced by length. The memories are not scanned. Four
reset synchronizer flops and the core-reset flag stay off the chains, and ``test_mode`` bypasses
the synchronizers.

=====================================  ============  ======  ===========
chains                                 clock         length  polarity
=====================================  ============  ======  ===========
0, 2, 3, 5, 6, 8, 9, 11, 12, 14        ``core_clk``  473     inverting
1, 4, 7, 10, 13                        ``core_clk``  474     direct
15                                     ``apb_clk``   520     direct
=====================================  ============  ======  ===========

The lengths are from the scan stitching report
(``build/pimb/reports/6_scan_stitch/scan_chains.rpt``), 7,620 flops in all. The chains were
stitched from each flop's inverted output (QN) to the next flop's scan input, since ASAP7 flops
have no true output. Each hop inverts, so a chain of odd length shows at ``scan_out`` the
complement of what entered ``scan_in``. The tester compares the 473-flop chains against the
inverted stream and the others directly. Within a chain neighbouring cells hold opposite
polarities, so a pattern generator takes each cell's polarity from the traced netlist. The scan
shift simulation on ``build/pimb/final/pimb.v`` traced the same lengths and polarities and shifted
1,010 to 1,104 bits through every chain with no mismatch.

Both clocks run at 10 ns in shift. Both resets must be asserted while ``test_mode`` changes, the
chains shift with the resets released, and the resets change only while ``scan_en`` is 0 (the
specification, section Modes). A sequence that keeps these rules:

1. With ``scan_en`` and ``test_mode`` at 0, assert both resets.
2. Raise ``test_mode``.
3. Release both resets.
4. Raise ``scan_en`` and shift. Lower it for capture cycles and raise it again to unload.
5. To leave test, lower ``scan_en``, assert both resets, lower ``test_mode`` and release the
   resets.

The scan shift simulation follows this sequence, with two capture cycles before and after the
shift, and checks every chain on the final netlist. The interface note, section
Ports, states the behaviour with ``test_mode`` at 1 and ``scan_en`` at 0. The sign-off timed two
modes, ``func`` and ``shift``, and capture cycles were not timed as a mode of their own. Neither
``scan_en`` nor ``test_mode`` is timed as a switching signal, because both are held constant in
each mode. The models hold no arc for either (``scan_en`` presents 11.8 fF at SS, ``test_mode``
2.9 fF).

Timing models
-------------

=============================  ======  ==========================  ================================
model                          corner  nominal conditions          cell libraries
=============================  ======  ==========================  ================================
``pimb_slow.lib``              SS      0.63 V, 100 C               LVT and SLVT, SS
``pimb_fast.lib``              FF      0.77 V, 0 C                 LVT and SLVT, FF
=============================  ======  ==========================  ================================

Both are extracted timing models of the ``func`` mode, written one corner per session from
``views.sdc`` after a fresh extraction. With both corners in one session the fast model would
take the slow corner's clock-to-output times and hide hold at the chip. ``views.sdc`` is the
``func`` constraints without the driving cells, which the model would otherwise count into
every arc. It keeps the clocks, uncertainty, derates, case analysis and port delays.

The models serve the chip's timing of the ``func`` mode, setup at SS and hold at SS and FF, with
the chip's own drivers and loads. They do not cover:

- the ``shift`` mode and capture cycles (``scan_en`` and ``test_mode`` are held at 0 and have no
  arcs),
- the TT corner, since no typical model is written,
- power, since the models hold no power tables (the sign-off figure is 83.7 mW at TT),
- ``apb_paddr[1:0]``, which nothing reads (the interface ignores the byte address bits).

The early clock-to-output times stand in timing groups marked with an ``sdf_cond``, beside the
late ones. The ``area`` in the models is the die's 28,926.1 um2, which the views stage writes in
place of the cells' 13,831.7 um2 that the model writer gives. Where the
chip needs more than the models give, for instance shift timing, it times the block flat from
``pimb.v`` and a SPEF file, with ``pimb.sdc`` for ``func`` or the shift constraints of this
repository (``constraints/shift.sdc``). The kit has one set of RC rules, so ``pimb_slow.spef`` and
``pimb_fast.spef`` carry the same parasitics.

Memories
--------

The block holds four ``fakeram7_256x32`` (NCO tables) and six ``fakeram_256x64`` (delay line).
The kit gives them a typical timing view only. Both corners read that view, and the constraints
derate it by 10 % each way, so every path through a memory, in the models as in the block's
sign-off, is an estimate. Their power is the specification's estimate, so the power and IR
figures are estimates too.

The kit has no layout for these memories. ``pimb.gds`` holds the ten instances as empty cells
named after their masters, and the block's DRC and LVS took them as their LEF pins. The chip's
stream-out must bring the memories' layout.

What the chip provides
----------------------

- ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz, asynchronous to each other, both at 10 ns
  in shift, with the trees balanced to the block's insertion delay.
- Resets from any source and at any time, with the clocks running. No chip synchronizer is
  needed.
- The M8 and M9 supply grid landing on the ten M7 strap pairs, with its own drop in the chip's
  IR budget.
- No chip signals on M8 or M9 over the block.
- ``scan_en`` and ``test_mode`` at 0 in functional operation, and the 16 chains and both controls
  from the chip's test access.
- Carrier strobes that are equal in every cycle and at least two cycles apart (the interface
  note, section Samples).
- The memories' layout at stream-out.

Checks and their limits
-----------------------

The whole sign-off of signoff-5 passed at SS, TT and FF in both modes, with +38.4 ps of setup
slack at SS and +4.0 ps of hold slack at FF. DRC ran the flow's deck on 62 of the die's 308
windows and did not judge 18,819 markers in 15 rules that stock blocks also break. ASAP7 has no
LVS deck, so LVS traced metal and vias to the cells' pins. The kit has no antenna rules, and the
LEF carries no antenna data.
