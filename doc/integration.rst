Galaxite-PIMB integration notes
===============================

Galaxite-PIMB is one flat ASAP7 hard macro, level ``pimb``, with a 1.0 GHz ``core_clk``, an APB3
slave on a 100 MHz ``apb_clk`` and ten SRAMs. The front-end chip places it eight times, once for
each transmit path. The final layout is run route-5, and the whole sign-off on it, run signoff-9,
gave SIGNOFF PASS in the modes ``func``, ``shift`` and ``capture`` at SS, TT and FF. Every figure
below names the run or make target that produced it. Port behaviour and cycle rules are in the
interface note (Galaxite-PIMB interface), and we do not repeat them here.

Outline and orientation
-----------------------

=====================  ==================================================================
item                   value (``views/pimb.lef`` and the final DEF of route-5)
=====================  ==================================================================
die                    213.84 x 135.27 um (28,926.1 um2)
core                   209.52 x 130.95 um, 2.16 um (eight rows) inside the die
LEF                    ``CLASS BLOCK``, ``FOREIGN pimb 0 0``, no ``SYMMETRY`` statement
site and row grid      the die spans 3,960 sites of 0.054 um and 501 rows of 0.27 um, and
                       the core holds 485 rows, N and FS in turn from N at y = 2.16 um
M5 tracks              x offset 0.012 um, pitch 0.048 um, 4,455 tracks across the die
cells after routing    60,853 (taps, fill and memories aside), 8,698.4 um2, and with taps
                       and memories 52.4 % of the core (signoff-9)
=====================  ==================================================================

The abstract has no ``SYMMETRY`` statement, so it allows the unrotated orientation (R0, N in DEF)
only, and the chip places all eight copies that way. A mirrored copy would not work in any case:

- Mirrored about the x axis (MX, FS in DEF), the wide buses would lie on the north edge, facing
  away from the carrier mixer and the canceller.
- Mirrored about the y axis (MY, FN in DEF), the south edge would run east to west, against the
  order that the neighbours' buses follow. It would also move every pin off the M5 tracks. The
  pin centres lie at 0.012 + 0.048 k um from the west edge, and the mirror image of that grid,
  213.84 - 0.012 - 0.048 k um, falls 0.024 um (half a pitch) between the tracks of an R0 copy.

Every signal pin is on M5 and none on M4, so only the M5 grid sets a condition. The chip keeps the
origin of each copy so that x + 0.012 um falls on one of its own M5 tracks, which for the kit's
track set-up means x on a multiple of 0.048 um. A multiple of 0.432 um keeps the 0.054 um site grid
as well, and y on a multiple of 0.27 um keeps the block's rows in line with the chip's.

Pins
----

The LEF has 450 pins: 448 signal pins, ``VDD`` and ``VSS``. The Liberty models and the netlist have
the same 448 signal pins (205 inputs, 243 outputs). Every signal pin is a 0.024 x 0.084 um
rectangle on M5 (vertical) at the die edge, centred on an M5 track. The east and west edges carry
no pins. Buses run LSB first in the order of the interface note, section Ports.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - x of the first and last pin centre (um)
     - pitch
     - count
   * - south
     - ``car0_i`` to ``car3_valid``
     - 2.364 to 58.956
     - 0.432 um (9 tracks)
     - 132 in
   * - south
     - ``bas0_i`` to ``bas7_q``, then ``bas_valid``
     - 66.300 to 204.540
     - 0.720 um (15 tracks)
     - 193 out
   * - north
     - APB, clocks, resets, test
     - 38.316 to 132.012
     - 0.768 um (16 tracks)
     - 73 in, 50 out

The north edge runs west to east in this order: ``apb_paddr``, ``apb_pwdata``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_rst_n``,
``scan_in[15]``, ``scan_out[15]``, ``apb_clk`` (x = 105.900), ``core_clk`` (x = 106.668),
``core_rst_n``, ``test_mode``, ``scan_en``, and then ``scan_in[k]``, ``scan_out[k]`` for k = 0 to
14.

Routing layers and obstructions
-------------------------------

The block routes signals on M2 to M7 and its clock tree on M4 to M7. The routing check of
signoff-9 found no net above M7, and its wire lengths are:

=====  ============  =====  ============
layer  wire (um)     layer  wire (um)
=====  ============  =====  ============
M1     0             M6     42,772
M2     59,679        M7     32,734
M3     104,438       M8     0
M4     72,335        M9     0
M5     67,385        total  379,344
=====  ============  =====  ============

A read of the route-5 stream finds no shape on V7, M8, V8 or M9.

The LEF obstructs every layer that the block uses, M1 to M7 and the four threshold-voltage implant
layers (``LVTN``, ``LVTP``, ``SLVTN``, ``SLVTP``), over the whole outline, so the chip routes
nothing through the block below M8. The pins and the twenty M7 supply straps lie inside these
obstructions, as usual for a hard macro's abstract. A chip tool that will not drop a via into an
obstruction must be told to take the pin shapes as connection points.

The LEF has no shape on M8 or M9, so a chip router sees both layers free over the block. We keep
them for the chip's power, as the statement of work sets. The block's parasitics were extracted
with nothing above M7, and chip signal wires on M8 over the block would add coupling to its M7
wires that the sign-off did not see.

Supply pins and IR drop
-----------------------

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

The block's static drop is its own, measured from its M7 pins (run signoff-9):

========================  =========================================================
item                      value
========================  =========================================================
power                     84.8 mW, workload traffic window, TT, 0.7 V (estimate)
current                   about 121 mA per rail (84.8 mW / 0.7 V)
drop on ``VDD``           2.25 % (15.8 mV) at (31.5, 132.6) um, limit 3 % (21 mV)
drop on ``VSS``           2.24 % (15.7 mV) at (31.5, 90.2) um, limit 3 % (21 mV)
========================  =========================================================

The worst points lie beside the north-west table block. Both figures are estimates, because the
memories' 54.5 mW rests on their typical view and the specification's 3 mW and 2 mW per macro
(see Power and leakage). The IR check held the whole length of every M7 strap at the ideal
supply.

The drops of the two levels add (the design review, finding B2, and the specification, section
Power grid and IR drop). The chip's share is the drop in its M8 and M9 down to each copy's M7
straps, and along those straps between its M8 crossings, which the block's check did not see. It
must stay within the chip's own static budget less the block's 3 %. The block leaves 0.75 % of its 3 % unused, which the chip should not
count on, because that margin rests on the memories' estimated power. At the workload the eight
copies draw about 0.68 W, or 0.97 A per rail.

Clocks
------

=============  ==============  ===============  ==================================
pin            period, func    shift, capture   pin capacitance, SS and FF models
=============  ==============  ===============  ==================================
``core_clk``   1.0 ns          10 ns            2.5 fF, 2.9 fF
``apb_clk``    10 ns           10 ns            7.0 fF, 7.5 fF
=============  ==============  ===============  ==================================

The two clocks are asynchronous. Every crossing inside the block passes a two-stage synchronizer
or is held stable while a synchronized flag qualifies it, with a 2 ns bound and no hold check
(the specification, section Timing targets). The chip may derive the clocks from one source or
two, and declares them asynchronous to each other.

Insertion delay, from the clock pin to the registers:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (signoff-9)
     - port registers, worst distance from the mean (signoff-9)
     - clock-tree path in the model, least to greatest (``make views-check``, rise)
   * - ``core_clk``
     - SS
     - 216.7 ps
     - 9.5 ps of 50 ps
     - 178.4 to 226.1 ps at 27.3 ps slew
   * - ``core_clk``
     - TT
     - 161.2 ps
     - 7.0 ps
     - no model
   * - ``core_clk``
     - FF
     - 129.7 ps
     - 6.4 ps
     - 108.5 to 136.3 ps at 14.2 ps slew
   * - ``apb_clk``
     - SS
     - 120.1 ps
     - 8.8 ps of 500 ps
     - 91.7 to 114.1 ps at 41.1 ps slew
   * - ``apb_clk``
     - TT
     - 88.3 ps
     - 6.7 ps
     - no model
   * - ``apb_clk``
     - FF
     - 70.7 ps
     - 5.4 ps
     - 55.4 to 69.6 ps at 20.7 ps slew

The model column comes from ``make views-check``, which compared the route-5 models with the
timing of signoff-9 at the sign-off's own clock slew. The port registers are the 356 registers on
``core_clk`` and the 513 on ``apb_clk`` that the ``func`` port paths reach, and their limit is 5 %
of the period. The sign-off gives a tree skew of 26.6 ps and a clock-pin slew of 30.6 ps at TT
(limit 60 ps).

The port delays of the block's constraints count from the mean arrival, not from the clock pin.
A carrier that reaches its pin 400 ps after the block's registers see the clock edge meets the
budget, so the chip clocks each neighbour's port registers in step with the registers of the copy
it serves. The chip's tree therefore balances ``core_clk`` at each macro pin against an insertion
delay of about 217 ps at SS, and ``apb_clk`` against about 120 ps. With the models in the chip's
timer this follows by itself, because the models carry the tree as clock-tree-path arcs. The
chip's tree builder takes each copy's clock pin as a sink with that delay and adds no ideal
latency of its own at the pin.

The models give a minimum period of 972.1 ps for ``core_clk`` at SS and 574.5 ps at FF, and of
689.3 ps and 378.3 ps for ``apb_clk``. The 972.1 ps is the 1 ns period less the worst setup slack
of 27.9 ps that the flow's timer found in the session that wrote the SS model. The sign-off found
+35.8 ps on the same layout.

Port timing budgets
-------------------

The budgets are the specification's (section Timing targets), and each assumes a neighbour. Every
``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - neighbour
     - outside delay (``-max``)
     - left inside the block
   * - ``car*`` in
     - ``core_clk``
     - carrier mixer, abutting on the south-west edge
     - 400 ps
     - 570 ps, pin to input register
   * - ``bas*`` out
     - ``core_clk``
     - canceller, on the south-east edge
     - 450 ps
     - 520 ps, output register to pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` in
     - ``apb_clk``
     - APB interconnect, 40 % of 10 ns
     - 4 ns
     - 5.97 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``apb_clk``
     - APB interconnect, 40 % of 10 ns
     - 4 ns
     - 5.97 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``core_clk``
     - test access
     - 400 ps (40 %)
     -
   * - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``apb_clk``
     - test access
     - 4 ns (40 %)
     -
   * - ``core_rst_n``, ``apb_rst_n`` in
     - own clock
     - reset source
     - 400 ps
     - 2 ns bound to the synchronizers

In ``shift`` and ``capture`` every port has 4 ns (40 % of 10 ns). The APB reset has 400 ps in
``func`` rather than 40 % of ``apb_clk``, because the 2 ns reset bound counts from the outside
arrival and 4 ns would exceed it. The reset delays in ``func`` count from the clock edge at the
pin, not from the mean arrival.

The block was signed off with a ``BUFx4_ASAP7_75t_L`` driving every input, clocks included, and
4 fF on every output. The models cover other drivers and loads within their tables, up to
92.16 fF on an output and about 312 to 320 ps of input slew. At zero slew the route-5 models ask,
against the clock pin, at most 125.9 ps of setup and 130.0 ps of hold at a carrier pin at SS, and
68.5 ps and 89.4 ps at FF. With 4 fF on them the basis outputs switch 294.3 to 417.2 ps after the
clock pin at SS and 168.9 to 230.4 ps at FF.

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

Test modes and sequencing
-------------------------

The block has three modes, each timed on its own in the sign-off (the specification, section
Modes):

=========  =============  =========  ===========  ============================================
mode       clocks         scan_en    test_mode    resets
=========  =============  =========  ===========  ============================================
func       1 ns, 10 ns    0          0            asynchronous, through the synchronizers
shift      10 ns, 10 ns   1          1            held released
capture    10 ns, 10 ns   0          1            pulsed by the tester, around the synchronizers
=========  =============  =========  ===========  ============================================

With ``test_mode`` at 1 the reset synchronizers are bypassed, so each reset acts straight from its
pin. The tester pulses the resets only in capture cycles, where they are timed as inputs to their
own clock with the 40 % budget. Recovery and removal at the synchronizer clear pins and the paths
through the bypass into the reset registers are timed there. In signoff-9 the closest of them is
removal from ``apb_rst_n`` at ``u_apb_reset.release_n`` with +20.1 ps at FF. The tester pulses one
capture clock per cycle, so a path from one clock to the other keeps its 2 ns bound and has no
hold check, as in ``func``.

Both resets must be asserted while ``test_mode`` changes, because the handshake state left by the
chains has no meaning. The chains shift with the resets released, and the resets change only while
``scan_en`` is 0. A sequence that keeps these rules:

1. With ``scan_en`` and ``test_mode`` at 0, assert both resets.
2. Raise ``test_mode``.
3. Release both resets.
4. Raise ``scan_en`` and shift. Lower it for the capture cycles, in which the tester may pulse
   either reset, and raise it again to unload.
5. To leave test, lower ``scan_en``, assert both resets, lower ``test_mode`` and release the
   resets.

Scan shift can change the tables and the delay-line words, so software reloads the tables after a
scan test.

The scan shift simulation follows this sequence, with two cycles at ``scan_en`` 0 before and
after the shift and no reset pulse between them. Neither ``scan_en`` nor ``test_mode`` is timed as a switching signal, because each mode
holds both constant. The models hold no arc for either (``scan_en`` presents 12.3 fF at SS,
``test_mode`` 2.9 fF).

Scan chains
-----------

Scan is full, in 16 chains that do not mix clocks. The ``core_clk`` flops fill chains 0 to 14,
balanced by length, and the ``apb_clk`` flops form chain 15. The memories are not scanned. Four
reset synchronizer flops and the core-reset flag stay off the chains, and ``test_mode`` bypasses
the synchronizers. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and both clocks run at
10 ns while it shifts.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - at ``scan_out``
     - first flop, at ``scan_in``
     - last flop, at ``scan_out``
   * - 0
     - ``core_clk``
     - 473
     - inverted
     - ``u_datapath.g_nco[2].u_nco.table_word[29]``
     - ``u_datapath.g_nco[1].u_nco.lookup``
   * - 1
     - ``core_clk``
     - 474
     - direct
     - ``u_access.u_request.q[37]``
     - ``u_datapath.g_nco[0].u_nco.phase[29]``
   * - 2
     - ``core_clk``
     - 473
     - inverted
     - ``u_access.u_request.q[27]``
     - ``u_datapath.g_nco[0].u_nco.fcw[28]``
   * - 3
     - ``core_clk``
     - 473
     - inverted
     - ``u_datapath.g_nco[1].u_nco.phase[12]``
     - ``u_datapath.g_nco[1].u_nco.phase[4]``
   * - 4
     - ``core_clk``
     - 474
     - direct
     - ``u_datapath.g_nco[1].u_nco.phase[0]``
     - ``u_datapath.g_nco[2].u_nco.phase[2]``
   * - 5
     - ``core_clk``
     - 473
     - inverted
     - ``u_delay_line.swap_track[1]``
     - ``u_delay_line.swap_track[2]``
   * - 6
     - ``core_clk``
     - 473
     - inverted
     - ``u_delay_line.swap_track[8]``
     - ``u_core_reset.stretch[2]``
   * - 7
     - ``core_clk``
     - 474
     - direct
     - ``u_core_reset.released_q``
     - ``u_delay_line.sample_track[11]``
   * - 8
     - ``core_clk``
     - 473
     - inverted
     - ``u_delay_line.sample_track[12]``
     - ``u_delay_line.sample_track[13]``
   * - 9
     - ``core_clk``
     - 473
     - inverted
     - ``u_delay_line.sample_track[15]``
     - ``u_delay_line.active_delay[7]``
   * - 10
     - ``core_clk``
     - 474
     - direct
     - ``u_datapath.u_rank_b.g_multiplier[0].u_multiplier.a_i[9]``
     - ``u_datapath.u_rank_b.g_multiplier[0].u_multiplier.cross_iq[17]``
   * - 11
     - ``core_clk``
     - 473
     - inverted
     - ``u_delay_line.fill[1]``
     - ``u_delay_line.line_index[4]``
   * - 12
     - ``core_clk``
     - 473
     - inverted
     - ``u_delay_line.line_index[5]``
     - ``u_datapath.u_output_selector.term_i[43]``
   * - 13
     - ``core_clk``
     - 474
     - direct
     - ``u_datapath.u_output_selector.term_i[56]``
     - ``u_datapath.u_output_selector.term_i[50]``
   * - 14
     - ``core_clk``
     - 473
     - inverted
     - ``u_datapath.u_output_selector.term_i[15]``
     - ``u_datapath.u_output_selector.term_i[22]``
   * - 15
     - ``apb_clk``
     - 520
     - direct
     - ``u_apb.u_access.q[41]``
     - ``u_apb.reset_stages[0]``

The flop names drop the netlist's cell suffix (``$_DFF_P_`` and the like). There are 7,620 flops
on the chains. The table is the trace of ``make scan-shift`` on the route-5 netlist, which agrees
with the stitching report (``build/pimb/reports/6_scan_stitch/scan_chains.rpt``, which lists every
chain flop by flop). The same run shifted 1,010 to 1,104 bits through every chain with no
mismatch (``build/checks/scan/shift.log``).

The chains were stitched from each flop's inverted output (QN) to the next flop's scan input,
since ASAP7 flops have no true output. Each hop inverts, so a chain of odd length shows at
``scan_out`` the complement of what entered ``scan_in``. The tester compares the 473-flop chains
against the inverted stream and the others directly. Within a chain neighbouring cells hold
opposite polarities, so a pattern generator takes each cell's polarity from the traced netlist.

Power and leakage
-----------------

The sign-off measures power at TT on the workload's traffic window, at the full sample rate and
the 491.52 MSps pattern (run signoff-9):

=============================  ==========
part                           power (mW)
=============================  ==========
memories (estimate)            54.5
combinational cells            16.7
sequential cells               9.7
clock tree                     3.9
total                          84.8
=============================  ==========

Of the total, 43.6 mW internal, 13.8 mW switching and 1.4 mW leakage power come from the
Liberty of the cells and memories at the workload's activity. The other 26.0 mW is the
specification's 3 mW for each delay-line macro and 2 mW for each table, which the sign-off adds,
so the memories' 54.5 mW is an estimate. The eight copies draw about 0.68 W at the workload.

``make leakage`` gives the leakage of the route-5 layout at each corner, each corner's Liberty read
in a session of its own with no activity (``scripts/leakage.tcl``):

=======  ==============  ===================  ================  ===========
corner   conditions      standard cells (mW)  memories (mW)     total (mW)
=======  ==============  ===================  ================  ===========
SS       0.63 V, 100 C   1.145                1.289             2.434
TT       0.70 V, 25 C    0.155                1.289             1.444
FF       0.77 V, 0 C     0.094                1.289             1.383
=======  ==============  ===================  ================  ===========

The memories' leakage is only what their Liberty gives, 128.9 uW a macro from the one typical view
(0.7 V, 25 C), so it is the same at every corner and is an estimate. Taps, fill and decaps have no
Liberty view in the kit and count as zero. The cells' leakage at SS is about seven times that at
TT, because the SS corner is at 100 C.

Hand-off views
--------------

The abstract, the timing models and the constraints of each mode are committed in ``views/``,
copied by ``make views-commit`` from the build of route-5. The sign-off compares each with the one
just built, and signoff-9 found them equal.

.. list-table::
   :header-rows: 1

   * - file
     - contents and conditions
   * - ``views/pimb.lef``
     - abstract: outline, pins and obstructions, R0 only
   * - ``views/pimb_slow.lib``
     - timing model of ``func``, SS (0.63 V, 100 C), LVT and SLVT SS cells, time in ps and
       capacitance in fF
   * - ``views/pimb_fast.lib``
     - timing model of ``func``, FF (0.77 V, 0 C), LVT and SLVT FF cells, same units
   * - ``views/pimb_func.sdc``
     - ``func`` constraints as the timer resolves them on the final database
   * - ``views/pimb_shift.sdc``
     - ``shift`` constraints, likewise
   * - ``views/pimb_capture.sdc``
     - ``capture`` constraints, likewise

The models are extracted timing models of the ``func`` mode only. Each corner is written in a
session of its own after a fresh extraction, because with both corners in one session the fast
model would take the slow corner's clock-to-output times and hide hold at the chip. They are
written from the ``func`` constraints without the driving cells, which the model would otherwise
count into every arc, and keep the clocks, uncertainty, derates, case analysis and port delays.
The clock pins carry the routed tree of route-5 as clock-tree-path arcs (see Clocks), so the
models assume the insertion delay given there and no ideal clock. The early clock-to-output times
stand in timing groups marked with an ``sdf_cond``, beside the late ones. The models hold no power
tables. Their ``area`` is the die's 28,926.1 um2, which the views stage writes in place of the
cells' area that the model writer gives.

The models serve the chip's timing of ``func``, setup at SS and hold at SS and FF, with the chip's
own drivers and loads. They do not cover ``shift`` and ``capture`` (``scan_en`` and ``test_mode``
are held at 0 and have no arcs), the TT corner, power, or ``apb_paddr[1:0]``, which nothing reads.
``make views-check`` found every compared arc of both models within its allowance of the
sign-off's flat timing of signoff-9.

The mode constraints are written by the timer from ``constraints/func.sdc``, ``shift.sdc`` and
``capture.sdc`` on the final database with its extracted parasitics, in ps and fF. They resolve
the port delays that count from the mean clock arrival into ``-reference_pin`` delays on one
register near that arrival (``u_datapath.u_rank_b.g_multiplier[2].u_multiplier.rounding[6]`` for
``core_clk`` and ``u_apb.g_slot[9].u_slot.q[0]`` for ``apb_clk``), every pattern into single ports,
and in ``func`` the query of clear pins into the ten clear pins of the reset synchronizers and the
core-reset flag. They set propagated clocks and keep the ``BUFx4_ASAP7_75t_L`` driving cells,
without a library name so that either corner's libraries read them, and the 4 fF loads. The chip uses them where it times
the block flat from the netlist and a SPEF file, for instance in ``shift`` and ``capture``.

The stream, the netlist, the DEF and the parasitics stay in the build folder, and ``make
views-checksums`` lists them (route-5):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 16 digits
     - contents
   * - ``build/pimb/final/pimb.gds``
     - 92,974,516
     - ``4d3a5a5b0243b06a``
     - layout stream, with the ten memories as empty cells
   * - ``build/pimb/final/pimb.v``
     - 17,246,573
     - ``c33c396d6f5d85c8``
     - final netlist, without taps, fill and decaps, and without supply ports
   * - ``build/pimb/final/pimb.def``
     - 78,576,341
     - ``437b97c3300f6842``
     - routed layout, with taps, fill and supply grid
   * - ``build/pimb/final/pimb_slow.spef``
     - 69,753,674
     - ``17fa531b356195e1``
     - parasitics for the SS model
   * - ``build/pimb/final/pimb_fast.spef``
     - 69,753,792
     - ``3bf51e5c04a7f626``
     - parasitics for the FF model

The stream's header records the time at which it was written, so its checksum changes with every
build. The one above is the stream that signoff-9 checked. The DEF, netlist, parasitics, LEF,
models and mode constraints came out identical when the final stage and the views were built again
from the same routed database. The kit has one set of RC rules, so both SPEF files carry the same
parasitics, but they come from separate extractions whose node numbers differ.

Memories
--------

The block holds four ``fakeram7_256x32`` (NCO tables) and six ``fakeram_256x64`` (delay line).
The kit gives them a typical timing view only. Both corners read that view, and the constraints
derate it by 10 % each way, so every path through a memory, in the models as in the block's
sign-off, is an estimate. Their power is their typical view's figure with the specification's
estimate added, so the power, leakage and IR figures are estimates too.

The kit has no layout for these memories. ``pimb.gds`` holds the ten instances as empty cells
named after their masters, and the block's DRC and LVS took them as their LEF pins. The chip's
stream-out must bring the memories' layout.

What the chip provides
----------------------

- Every copy placed R0, with x + 0.012 um on a chip M5 track.
- ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz, asynchronous to each other, both at 10 ns
  in test, with the trees balanced to each copy's insertion delay.
- Resets from any source and at any time, with the clocks running. No chip synchronizer is
  needed.
- The M8 and M9 supply grid landing on the ten M7 strap pairs of every copy, with its own drop
  within the chip's budget less the block's 3 %.
- No chip signals on M8 or M9 over the block.
- ``scan_en`` and ``test_mode`` at 0 in functional operation, and in test the sequence above,
  with reset pulses only in capture cycles and one capture clock per cycle.
- The 16 chains and both test controls from the chip's test access.
- Carrier strobes that are equal in every cycle and at least two cycles apart (the interface
  note, section Samples).
- The memories' layout at stream-out.

Checks and their limits
-----------------------

The whole sign-off of signoff-9 passed at SS, TT and FF in ``func``, ``shift`` and ``capture``,
with +35.8 ps of setup slack at SS in ``func`` and +13.9 ps of hold slack at FF, the worst hold in
every mode. The hold target of +10 ps leaves room for the chip, which times eight copies flat and
where hold inside a block has come out 4 to 6 ps worse than the block alone. The crossbar transfers
close as single-cycle paths with no timing exception (record Crossbar transfers on the signed-off
layout, in ``runs/``).

DRC ran the flow's deck on 62 of the die's 308 windows and did not judge 18,923 markers in 15
rules that stock blocks also break. ASAP7 has no LVS deck, so LVS traced metal and vias to the
cells' pins. The kit has no antenna rules, and the LEF carries no antenna data. The RTL check
proves 22,540 of 23,724 compare points, and the other 1,184 rest on 20,000 random cycles.

Swap-control repair
-------------------

Revision 1.1, the compact derivative, the speed grade and the respin carry the swap-control
repair, each in a layout of its own: eco-11, compact-3, fast-3 and low-3. ``views/1.1``,
``views/2.0``, ``views/3.0`` and ``views/4.0`` hold the views of these layouts, and the sections
below give the released layouts' figures where this table does not. Each abstract is byte for
byte the one of its release, so every copy drops into the same slot.

Software. ARMED reads 1 while the APB side holds an arm or the core holds an accepted swap, also
after an APB reset, and ARM and the shadow writes are refused while it does. A swap accepted
before an APB reset is therefore seen and can be cancelled (interface note, sections APB reset and
Configuration swap). Releases 1.0 to 3.0 read ARMED as 0 for such a swap: software written for
them treats a swap armed before an APB reset as pending until DONE is set or a core reset has
cleared it, which stays correct with the repair.

.. list-table::
   :header-rows: 1

   * - copy
     - layout
     - setup at SS
     - hold at FF
     - power at the workload, static drop
     - run
   * - revision 1.1
     - eco-11
     - +32.8 ps
     - +14.1 ps
     - 83.1 mW, 2.25 %
     - signoff-eco-7
   * - compact derivative
     - compact-3
     - +39.1 ps
     - +11.5 ps
     - 83.0 mW, 2.02 %
     - signoff-compact-6
   * - speed grade
     - fast-3
     - +25.7 ps
     - +11.1 ps
     - 91.6 mW, 2.46 %
     - signoff-fast-5
   * - low-power respin
     - low-3
     - +28.1 ps
     - +14.3 ps
     - 65.7 mW, 1.28 %
     - signoff-low-3

The powers are at TT with the memories estimated, and each drop is that of the worse rail from
the M7 pins. The figures of the speed grade come from the released workload and are an upper
bound.

Scan. The repair adds two flops on ``apb_clk``, so chain 15 holds 530 flops, and the new layouts
order the chains again: test patterns must be generated from each new netlist, with the lengths of
its ``pimb_scan_chains.txt``.

Revision 1.1
------------

Revision 1.1 is the same block with TERM_CONJ (interface note, section APB registers), made as a
functional ECO on the routed database of release 1.0: layout eco-10, signed off by run
signoff-eco-2 (the release state is in the README). Its views are those of commit 2d7cc29, and
``views/1.1`` now holds those of eco-11 (section Swap-control repair). For the chip it changes
this much:

- Software. Address 0x0080 is TERM_CONJ. In 1.0 it was unmapped and every access ended with
  PSLVERR. Nothing else in the register map changes, and a configuration that leaves TERM_CONJ
  at 0 behaves as in 1.0.
- Abstract. ``views/1.1/pimb.lef`` is byte for byte ``views/pimb.lef``: outline, pins, layers
  and obstruction are unchanged, so the block drops into the same slots.
- Timing models. Release 1.1's SS and FF models were written from the ECO layout as the 1.0
  models were. The port budgets and the worst internal slacks are those of
  1.0; the worst internal setup slack is 1.0's (+35.8 ps at sign-off), and the worst hold slack
  is +11.9 ps at FF, on a scan hop of 1.0 logic (+13.9 ps in 1.0).
- Constraints. Release 1.1's three mode SDCs state the same constraints as 1.0's. Only the
  register that each port delay refers to (``-reference_pin``) was chosen again by the timer.
- Scan. Chains 5 to 12 have two more flops each (475 or 476) and chain 15 has eight more (528).
  Every chain keeps its inversion parity. Test patterns must be generated again from the 1.1
  netlist, with these lengths.
- Clock tree. The ECO kept the 1.0 tree and hung its 24 new registers and one clock gate on
  existing leaves. The sign-off figures of signoff-eco-2 are an insertion delay of 218.6 ps
  (``clock_latency_ns``) and a skew of 34.2 ps (``clock_skew_ns``).
- Power and drop. 85.3 mW at the workload (0.5 mW more than 1.0, memories estimated) and a
  static drop of 2.24 % from the M7 pins.
- Cells. 62,036 after routing (1,183 more than 1.0) in 8,831.3 um2, the same die of
  28,926.1 um2.

Release 2.0 (compact derivative)
--------------------------------

Release 2.0 is the revision 1.1 block in a smaller outline: the same ports, registers, clocks,
modes and port budgets, laid out again as layout compact-2 and signed off by run
signoff-compact-3 (configuration ``pimb-compact``). Its views are those of commit 7ec8d96, and
``views/2.0`` now holds those of compact-3 (section Swap-control repair). For the chip it changes
the following.

Outline. The die is 188.352 x 119.340 um (22,477.9 um2, 22 % less than 1.0), the core
184.032 x 115.020 um at 2.16 um inside it, in 426 rows. The die spans 3,488 sites and 442 rows,
and 3,924 M5 tracks at the offset and pitch of 1.0, so the placement rules of section Outline and
orientation hold as they are: R0 only, x on a multiple of 0.048 um (0.432 um to keep the site
grid), y on a multiple of 0.27 um.

Pins. The same 448 signal pins in the same order and on the same edges, all on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - x of the first and last pin centre (um)
     - pitch
   * - south
     - ``car0_i`` to ``car3_valid``
     - 2.364 to 58.956, as in 1.0
     - 0.432 um (9 tracks)
   * - south
     - ``bas0_i`` to ``bas7_q``, then ``bas_valid``
     - 62.796 to 182.604
     - 0.624 um (13 tracks)
   * - north
     - APB, clocks, resets, test
     - 49.740 to 125.868
     - 0.624 um (13 tracks)

The carrier pins face the abutting carrier mixer at 1.0's places. The term pins start 3.5 um
further west than in 1.0 and close up, so the canceller's bus must be routed to the new places.
On the north edge ``apb_clk`` stands at x = 104.652 and ``core_clk`` at x = 105.276.

Supply straps. The block's supply pins are again its M7 straps, VDD and VSS in pairs every
21.6 um, 0.544 um wide, nine of each across the die; the chip's M8 straps land on them. Below
them the M5 straps stand at 7.2 um instead of 10.8 um. The static drop from the M7 pins at the
workload is 2.02 % on VDD and 1.97 % on VSS (signoff-compact-3), with the memories' estimated
power, against 2.25 % and 2.29 % for 1.0. As for 1.0, the drop in the chip's M8 and M9 comes on
top and belongs to the chip's budget.

Memory places. The four tables stand in one row along the north edge and the delay line in the
north-east, as the specification's section Compact derivative gives. Nothing of this shows at the
ports; it matters for a chip check that reads the full layout.

Clocks. The tree is shorter than 1.0's, and the chip balances each copy's clock pin against it.
Each clock port drives one buffer at the core's edge beside it, so the pin's load is that
buffer's input and a few microns of wire: 2.5 fF on ``apb_clk`` in the SS model, against 7.0 fF
in 1.0's.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - 1.0: mean arrival at the registers (signoff-9)
     - 2.0: mean arrival at the registers (signoff-compact-3)
     - 2.0: clock-tree path in the model, least to greatest (rise)
   * - ``core_clk``
     - SS
     - 216.7 ps
     - 200.6 ps
     - 145.6 to 213.3 ps at 27.3 ps slew
   * - ``core_clk``
     - TT
     - 161.2 ps
     - 148.6 ps
     - no model
   * - ``core_clk``
     - FF
     - 129.7 ps
     - 119.4 ps
     - 91.5 to 131.3 ps at 14.2 ps slew
   * - ``apb_clk``
     - SS
     - 120.1 ps
     - 114.6 ps
     - 89.9 to 113.6 ps at 27.4 ps slew
   * - ``apb_clk``
     - TT
     - 88.3 ps
     - 88.2 ps
     - no model
   * - ``apb_clk``
     - FF
     - 70.7 ps
     - 73.9 ps
     - 56.4 to 75.7 ps at 14.2 ps slew

The sign-off gives a tree skew of 31.4 ps and a port-register skew of 11.9 ps at SS, against a
limit of 50 ps. A chip that swaps 1.0 or 1.1 copies for 2.0 must balance ``core_clk`` about 16 ps
later at SS and 10 ps later at FF at each copy's pin, or take the 2.0 models, which carry the tree.
``apb_clk`` reaches 2.0's registers 5.5 ps sooner than 1.0's at SS and 3.2 ps later at FF.

Timing models and constraints. Release 2.0's views hold the abstract, the SS and FF models of
``func``, the three mode SDCs and the scan chain table, written from compact-2 as 1.0's were,
except that the models time a cell whose inputs share one net one input at a time, as the
sign-off does. The models carry the die area of 2.0. The port budgets are those of 1.0. The
worst internal slacks at sign-off are +40.5 ps for setup at SS and +12.5 ps for hold at FF.
``make own-checks-compact`` compares the models with the sign-off's timing of the port paths:
all 56 arcs lie within the check's tolerance, the nearest to its bound the early
clock-to-output of ``apb_pready`` at SS, 4.4 ps later in the model than at sign-off against
8.8 ps allowed (1.8 ps of 5.8 ps at FF).

Scan. The same 16 chains on the same ports: chains 0 to 14 on ``core_clk`` with 474 or 475
flops, chain 15 on ``apb_clk`` with 528 (release 2.0's chain table). The flops within
a chain are in a different order from 1.x, so test patterns must be generated from the 2.0
netlist.

Power. 82.2 mW at the workload (TT, memories estimated), 57,427 cells after routing in
8,289.5 um2, 9.0 % of them SLVT.

Release 3.0 (speed grade)
-------------------------

Release 3.0 is the revision 1.1 block with ``core_clk`` at 909 ps (1.1 GHz), for the chip's faster
bin: the same function, ports, registers, modes and port budgets as 1.1, and the same latency of
21 cycles, laid out again as layout fast-1 and signed off by run signoff-fast-1 (configuration
``pimb-fast``). Its views are those of commit 2c226b2, and ``views/3.0`` now holds those of
fast-3 (section Swap-control repair). For the chip it changes the following.

Abstract. ``views/3.0/pimb.lef`` is byte for byte ``views/1.1/pimb.lef``: outline, pins, pin
layers, M7 supply pins and obstruction are unchanged, so a 3.0 copy drops into a 1.x slot as it
stands. The project's abstract check compares the layout with release 1.1's abstract at
placement and on the abstract written from fast-1.

Clock. ``core_clk`` runs at 909 ps in ``func``, with the same uncertainty and derates as 1.0
(30 ps setup, 10 ps hold, 5 %). ``apb_clk`` and both clocks in ``shift`` and ``capture`` stay at
10 ns. The pin capacitance of ``core_clk`` is 2.5 fF in the SS model and 2.9 fF in the FF model,
as in 1.1. Each clock port drives one buffer at the core's edge beside it, as in 2.0, so
``apb_clk`` presents 2.6 fF and 3.0 fF, against 7.1 fF and 7.6 fF in 1.1.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - 1.1: mean arrival at the registers (signoff-eco)
     - 3.0: mean arrival at the registers (signoff-fast-1)
     - 3.0: clock-tree path in the model, least to greatest (rise)
   * - ``core_clk``
     - SS
     - 218.6 ps
     - 213.6 ps
     - 163.8 to 235.3 ps at 27.3 ps slew
   * - ``core_clk``
     - TT
     - 162.4 ps
     - 158.6 ps
     - no model
   * - ``core_clk``
     - FF
     - 130.6 ps
     - 127.6 ps
     - 100.2 to 137.2 ps at 14.2 ps slew
   * - ``apb_clk``
     - SS
     - 120.7 ps
     - 118.7 ps
     - 99.9 to 119.2 ps at 27.5 ps slew
   * - ``apb_clk``
     - TT
     - 88.7 ps
     - 89.9 ps
     - no model
   * - ``apb_clk``
     - FF
     - 71.0 ps
     - 73.6 ps
     - 62.8 to 74.1 ps at 14.3 ps slew

The core tree spends skew on the NCOs (the table words are clocked early and the phasors late),
so its skew at SS is 58.4 ps, against 34.2 ps in 1.1. The registers on port paths stay within
26.6 ps of the mean at SS, against a limit of 5 % of the period (45.5 ps). A chip that swaps 1.x
copies for 3.0 balances ``core_clk`` about 5 ps sooner at SS and 3 ps sooner at FF at each
copy's pin, or takes the 3.0 models, which carry the tree.

Timing models and constraints. Release 3.0's views hold the abstract, the SS and FF models of
``func`` at 909 ps, the three mode SDCs and the scan chain table, written from fast-1 as 2.0's
were, with inputs that share one net timed one at a time. The port budgets are 1.0's, in
picoseconds: the carrier inputs keep 400 ps and the basis outputs 450 ps of the shorter period.
The worst internal slacks at sign-off are +24.6 ps for setup at SS and +10.6 ps for hold at FF.
``make own-checks-fast`` compares the models with the sign-off's timing of the port paths, and
all 56 arcs lie within the check's tolerance. The APB-to-core crossings are bounded at 1.6 ns
inside the block (the specification, section Speed grade).

Scan. The same 16 chains on the same ports: chains 0 to 14 on ``core_clk`` with 474 or 475
flops and chain 15 on ``apb_clk`` with 528 (release 3.0's chain table). The scan order
follows the clock leaves, so the flops within a chain are in another order than in 1.1, and test
patterns must be generated again from the 3.0 netlist.

Power. 91.4 mW at the workload (TT, memories estimated), against 85.3 mW for 1.1. The released
workload keeps its strobe pattern of 1.0 GHz, which carries 540.7 MSps at 909 ps, so the figure is
an upper bound for the chip's 491.52 MSps. Eight copies draw at most about 0.73 W, or 1.05 A per
rail, against 0.68 W for 1.1. The static drop from the M7 pins is 2.47 % on each rail, with the
M5 straps at 1.0's pitch, and as for 1.0 the drop in the chip's M8 and M9 comes on top.

Cells. 58,540 after routing in 8,438.3 um2, 16.2 % of them SLVT, in the same die of
28,926.1 um2.

Release 4.0 (low-power respin)
------------------------------

Release 4.0 is the revision 1.1 block at 1.0 GHz with gated memory clocks, the table-read rule
and spare cells, for the chip's volume bin: the same function, ports, registers, modes, port
budgets and latency of 21 cycles as 1.1, laid out again as layout low-3 with the swap-control
repair and signed off by run signoff-low-3 (configuration ``pimb-low``). Its views are in
``views/4.0``. For the chip it changes the following.

Abstract. ``views/4.0/pimb.lef`` is byte for byte ``views/1.1/pimb.lef``: outline, pins, pin
layers, M7 supply pins and obstruction are unchanged, so a 4.0 copy drops into a 1.x slot as it
stands. The project's abstract check compares the layout with release 1.1's abstract at
placement and on the abstract written from low-3.

Power. 65.7 mW at the workload (TT, memories estimated), against 85.3 mW for 1.1, 23 % less.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (eco-10)
     - 4.0 (low-3)
   * - power of one copy at the workload, TT, 0.7 V
     - 85.3 mW
     - 65.7 mW
   * - supply current of one copy, each rail
     - 122 mA
     - 94 mA
   * - eight copies
     - 0.68 W, 975 mA each rail
     - 0.53 W, 750 mA each rail
   * - static drop from the M7 pins, worst rail
     - 2.24 %
     - 1.28 %

As for 1.0, the drop in the chip's M8 and M9 comes on top. The memories' part of the figure
(36.8 mW, of which 26.0 mW is the specification's per-macro estimate) rests on the kit's memory
model, which charges a clock edge with the chip enable low as fully as an access. The gates
save that charge in the cycles in which a memory is idle. A real macro spends less in an idle
cycle, so part of the saving belongs to the model, and the chip's figure with real memories will
differ. The per-macro estimate does not depend on the clock and stays in the figure.

Clock. ``core_clk`` runs at 1,000 ps in ``func``, as in 1.1. Each clock port drives one buffer
at the core's edge beside it, as in 2.0 and 3.0, so ``apb_clk`` presents 2.5 fF in the SS model
and 3.0 fF in the FF model, against 7.1 fF and 7.6 fF in 1.1. ``core_clk`` presents 2.5 fF and
3.0 fF, as in 1.1.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - 1.1: mean arrival at the registers (signoff-eco)
     - 4.0: mean arrival at the registers (signoff-low-3)
     - 4.0: clock-tree path in the model, least to greatest (rise)
   * - ``core_clk``
     - SS
     - 218.6 ps
     - 215.1 ps
     - 182.7 to 314.5 ps at 27.4 ps slew
   * - ``core_clk``
     - TT
     - 162.4 ps
     - 160.1 ps
     - no model
   * - ``core_clk``
     - FF
     - 130.6 ps
     - 128.9 ps
     - 109.1 to 183.9 ps at 14.2 ps slew
   * - ``apb_clk``
     - SS
     - 120.7 ps
     - 116.1 ps
     - 97.3 to 114.5 ps at 27.7 ps slew
   * - ``apb_clk``
     - TT
     - 88.7 ps
     - 86.8 ps
     - no model
   * - ``apb_clk``
     - FF
     - 71.0 ps
     - 70.3 ps
     - 60.3 to 69.8 ps at 14.3 ps slew

The memories are clocked through their gates, later than the registers, which is why the
model's greatest ``core_clk`` path is longer than 1.1's. The registers' skew at SS is 21.8 ps,
and those on port paths lie within 8.2 ps of the mean. A chip that swaps 1.x copies for 4.0
balances ``core_clk`` about 3.5 ps sooner at SS and 1.7 ps sooner at FF at each copy's pin, or
takes the 4.0 models, which carry the tree.

Timing models and constraints. ``views/4.0`` holds the abstract, the SS and FF models of
``func``, the three mode SDCs, the scan chain table and the spare cell list, written from low-3
as 3.0's were, with inputs that share one net timed one at a time. The worst internal slacks at
sign-off are +28.1 ps for setup at SS and +14.3 ps for hold at FF. The APB-to-core crossings are
bounded at 1.8 ns inside the block (the specification, section Low-power respin).

Scan. The same 16 chains on the same ports: chains 0 to 14 on ``core_clk`` with 474 or 475
flops and chain 15 on ``apb_clk`` with 530 (``views/4.0/pimb_scan_chains.txt``). The scan order
follows the clock leaves, as in 2.0 and 3.0, so the flops within a chain are in another order
than in 1.1, and test patterns must be generated again from the 4.0 netlist. The memories are
not scanned. In capture mode they are clocked only on their accesses, because the gates' test
enable is ``scan_en``, so the capture cycles of a pattern see the gated clocks.

Spare cells. 572 spare cells in 44 groups stand over the standard-cell area, one group in each
field of a ten by six grid that reaches outside the memories and their channels
(``views/4.0/pimb_spare_cells.txt`` lists each cell with its place). Each group holds two NAND2,
two NOR2, two inverters, two buffers, an AO22, an OAI22, two non-scan flops (``DFFHQNx1``) and
the tie cell that holds all their data inputs low. Each spare flop is clocked from the nearest
``core_clk`` leaf. All names begin with ``spare_``, then the group and the cell
(``spare_07_nand2_0``). A metal-only change takes a spare's input off its group's tie net,
connects it and the spare's output where the change needs them, and leaves the base layers as
they are. The farthest point of the core outside the memories is within 77 um (Manhattan) of
each cell type. The spare cells add 66.7 um2 and 40.6 fF of clock load at SS. Their power was
0.11 mW at the workload on low-2 and was not measured on low-3.

Cells. 59,276 after routing in 8,518.8 um2, 13.7 % of them SLVT, in the same die of
28,926.1 um2.
