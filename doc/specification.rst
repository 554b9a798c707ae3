Galaxite-PIMB specification
===========================

Galaxite-PIMB builds the passive-intermodulation basis for one transmit path of an FDD multiband
radio. It takes four carriers, shifts each to its offset in the transmit band, forms the third-
and fifth-order products that land in the uplink band, and sends eight of them, aligned in time,
to the canceller. The block is one hardened level, ``pimb``, in ASAP7 at 1.0 GHz, with ten SRAMs
and about 49,000 cells at synthesis. What is seen at the ports and in the registers, cycle by
cycle, is given in the interface note (Galaxite-PIMB interface), and we do not repeat it here.

We keep the design flat. The crossbar transfers are single-cycle paths across the whole array,
and a partition boundary would cut the very paths that decide the clock. The block is therefore
one level, ``pimb``, with no hierarchy to time flat across levels.

Data flow
---------

- Four carriers (16-bit I and Q, with a valid strobe) enter on the south edge and are registered
  in the input register.
- Each carrier has an NCO with a 32-bit phase accumulator, a quarter-wave table in a 256x32 SRAM
  and a first-order correction. Its phasor is captured beside the carrier and travels with it.
- Four mixers multiply carrier by phasor (16 x 16 complex) and round to 12 bits. The four mixed
  carriers and the four phasors, also rounded to 12 bits, are the eight sources of the array.
- The array has two ranks, A and B, of ``MULTS_PER_RANK`` complex multipliers (4 here). Each
  rank is fed by an operand crossbar that selects among the sources and every product register.
  A sample passes through both ranks twice, so it sees four levels of multiplies.
- The output selector picks eight of the sample's 16 slot products into the term registers
  (192 bits), which pass through a delay line of up to 512 samples to the output register.
- Software loads a shadow configuration over APB. It is copied into a pending bank in the core
  and swapped in, stage by stage, at a programmed sample.

Clocks
------

========  =======================  =================================================================
clock     period                   clocks
========  =======================  =================================================================
core_clk  1.0 ns                   input and output registers, NCOs and tables, mixers, array,
                                   delay line, pending bank, active configuration, sample counter,
                                   STATUS, SWAP_SAMPLE
apb_clk   10 ns, asynchronous      APB slave, shadow configuration, SWAP_AT, COMMAND, the
                                   core-reset flag, the APB ends of the handshakes
========  =======================  =================================================================

Requests cross between the domains as handshakes through two-stage synchronizers. The data that
goes with a request is held stable until it has been taken on the far side.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and released through a
two-stage synchronizer in its own domain. All other registers reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. The synchronizer's output falls at any time, so in
each domain it passes two plain registers before it reaches a synchronous reset, a clock gate
enable, a memory control or an output. A reset that falls inside a register's setup window can
then leave only the first of them undecided, and the logic behind sees both edges of its reset
on its clock. Wherever gated registers have a reset, the clock
gate's enable is ORed with the domain's reset, or a reset held while no sample arrives would not
reach them. The cycle-exact rules are in the interface note, section Resets.

Core reset alone
  The synchronized reset is registered twice before it fans out to about 7,600 registers, so
  that this net has a whole cycle and its assertion is timed. The core therefore still runs
  normally at the first two ``core_clk`` edges after ``core_rst_n`` falls, and is in reset from
  the third. The core discards the samples in flight and clears the sample counter, the phase accumulators, the
  delay-line fill count, STATUS, SWAP_SAMPLE, the frame slot and the active configuration. An
  armed swap is dropped without setting DONE or CANCELLED. The shadow, the table contents and the
  delay-line words are kept. The internal reset is held 64 cycles after its synchronizer releases,
  so the APB side cannot miss a short pulse. The reset also sets a sticky flag in the APB domain
  asynchronously, which works with ``apb_clk`` stopped. The flag passes a synchronizer, so an
  access to a core resource set up before the core enters reset may still complete normally,
  while one set up later ends with PSLVERR. Once the flag is in force, COMMAND.CORE_READY reads
  0 and every access to a core resource ends at once with PSLVERR. The APB registers and the shadow stay usable. The core
  comes out of reset with each handshake marked as already served, so a request that is still
  raised then (because ``apb_clk`` is stopped, for example) is not performed again. The core
  takes a new request only after the APB side has dropped the old one, which it does once it
  sees the flag. The interface note, section Core reset, gives the edges.

APB reset alone
  The APB side runs normally at the first two ``apb_clk`` edges after ``apb_rst_n`` falls and is
  in reset from the third, for the reason given above. It clears the shadow, SWAP_AT, the APB
  side's arm and its handshakes. The core keeps running on its active configuration, and a swap
  it has already accepted is kept. The core's accepted state reaches the APB side through a
  synchronizer that no reset clears, so ARMED reads 1 for that swap after the APB reset, ARM and
  the shadow writes stay refused, and CANCEL reaches it as it would without the reset. An access
  to a core resource waiting for the core is dropped and is never performed in part.

The accumulators and the delay line are never touched by a swap or by any APB action. Only the
core reset clears the accumulators, which gives the reference model a defined start.

Modes
-----

There are three modes, and each is timed on its own:

======== ============= ========= =========== =======================================
mode     clocks        scan_en   test_mode   resets
======== ============= ========= =========== =======================================
func     1 ns, 10 ns   0         0           asynchronous, through the synchronizers
shift    10 ns, 10 ns  1         1           held released
capture  10 ns, 10 ns  0         1           pulsed by the tester, around the synchronizers
======== ============= ========= =========== =======================================

In ``shift`` and ``capture`` ``test_mode`` bypasses the reset synchronizers. Both resets must be
asserted while ``test_mode`` changes, because the handshake state left by the chains has no
meaning. The chains shift with both resets released, and the resets change only while
``scan_en`` is 0, which is in capture cycles.

In capture cycles the flops and clock gates work as in ``func``, at the test clock. The tester
may pulse ``core_rst_n`` and ``apb_rst_n`` there, to test the reset registers and the clear pins.
It drives each reset as an input timed to its own clock, with the 40 % port budget, so recovery
and removal at the synchronizer clear pins and the paths through the bypass into the reset
registers are timed in ``capture``. The tester pulses one capture clock per cycle, so a path
from one clock to the other keeps its 2 ns bound and has no hold check, as in ``func``.

Frame grid
----------

Every multiplier works for pass 1 of one sample and pass 2 of an older one, so at the full rate
it is busy in every cycle. Pass 1 and pass 2 therefore take opposite slots of a fixed two-cycle
frame, counted by a frame-slot register that the core reset clears. Samples arrive at least two
cycles apart, and at 491.52 MSps the gaps are two and three (1,000 / 491.52 = 2.035 cycles, one
gap of three in about 29 samples). A schedule that followed the strobe would fail at the first
gap of three:

::

   samples taken at       0   2   4   6   9
   pass 1 at t0 + 4       4   6   8  10  13
   pass 2 at t0 + 11     11  13  15  17  20

The sample taken at 2 has its pass 2 at 13, where the sample taken at 9 has its pass 1. On the
grid a sample whose pass 1 would fall in slot 1 waits one cycle before the array, and the output
stage gives that cycle back. We call the two cases early and late.

Pipeline and latency
--------------------

Let t0 be the edge at which the input register takes a sample, and T the edge at which its level-0
operands load. T is t0 + 4 when that is a slot-0 edge (early) and t0 + 5 otherwise (late). After a
gap of two a sample has the same case as the one before, and after a gap of three the other.

============================================================  =====  =====
register loaded, cycles after the input register              early  late
============================================================  =====  =====
input register (carriers and strobes)                         0      0
carrier wait, accumulator move and table address              1      1
mixer stage 1, carrier and phasor captured together           2      2
sources register (mixer stage 2 and rounding)                 3      4
level 0 operands, rank A pass 1 (T)                           4      5
level 0 products, two stages                                  6      7
level 1 operands, rank B pass 1                               7      8
level 1 products, three stages                                10     11
level 2 operands, rank A pass 2                               11     12
level 2 products                                              13     14
level 3 operands, rank B pass 2                               14     15
level 3 products                                              17     18
term registers, delay-line read in slot 0                     18     19
delay-line write in slot 1, read register                     19     20
alignment register                                            20     none
output register and ``bas_valid``                             21     21
============================================================  =====  =====

- The accumulator moves on the registered strobe. On that edge the table is addressed with
  acc + FCW, the new phase. The table word is registered one cycle later and the corrected
  phasor one cycle after that. The phasor of sample n is therefore ready three cycles after
  sample n - 1, which is at most one cycle after sample n, and the carrier waits one cycle for it.
- In every other cycle that APB does not take, the table is read again from the accumulator, in
  reset too. The phasor follows the current phase and table, and a sample in the first cycle
  after reset finds the phasor of phase 0.
- The delay line is addressed by sample number modulo 512. The read address of sample n,
  (n - d) mod 512, depends only on the count and the delay and not on the term. It is presented
  in the cycle before the term register loads, and the SRAM is read on that same edge (T + 14,
  slot 0). The terms are written on the next edge (T + 15, slot 1), where the read data is
  registered. At a delay of 512 the old word is read one edge before it is replaced. At a delay
  of 0 the read register takes the term register instead.

The latency is 21 cycles for every sample, configuration and delay. An earlier estimate read the
delay line one edge after the term register and came to 22. Reading it on the term register's
edge saves that cycle and leaves three spare cycles under the limit of 24. We keep them for wire
stages between the south edge and the array, outside the loop (see below).

Two-pass schedule
-----------------

Rank A has two pipeline stages and rank B three. With one cycle for each crossbar transfer, the
loop from rank A operands through rank B and back to rank A operands is L = 2 + 1 + 3 + 1 = 7
cycles. L must be odd so that pass 2 takes the other slot of the frame, and equal rank depths
would make it even. For a late sample:

::

   level 0 operands            5
   level 3 products            5 + (L - 1) + 1 + (L - 1)  =  4 + 2L
   term registers              5 + 2L
   read register               6 + 2L
   output register             7 + 2L  =  21 for L = 7,  25 for L = 9

An early sample starts one cycle sooner and passes the alignment register, which gives the same
figure. The next odd loop, 9, gives 25 and misses the limit. Rank A must therefore finish its
multiply, scale, rounding and saturation in two stages, with the rounding constant added inside
the adder tree rather than by an incrementer. For the same reason a wire stage cannot go inside
the loop. Rank A and one crossbar transfer are synthesized and timed at the slow corner before
the rest of the array. Each transfer, product register to operand register, is a single-cycle
path with no multicycle or false-path exception.

Array
-----

Slot s = 4 x level + j is multiplier j of that level's rank, 16 slots in all. Each multiplier has
two operand ports, so each crossbar has eight ports. Each port picks one of 16 sources of 24 bits
with a 4-bit code. Codes 0 to 3 are the mixed carriers, 4 to 7 the phasors, 8 to 11 the products
of rank A and 12 to 15 those of rank B (interface note, section Multiply array). Every code names
a source, so there is no zero code, and a product that has no value yet at a level reads zero as
the table below shows. Conjugation is folded into the multiplier's add and subtract signs, so the
crossbar path stays a plain mux.

A product as seen at a level is its multiplier's product at the latest earlier level of its rank
for the same sample, or zero. Only the next level finds that value in the product register
itself, so each crossbar input is wired per level to the live register, a hold or zero:

=====  ==============  ================================  ================================
level  operands at     product of rank A multiplier j    product of rank B multiplier j
=====  ==============  ================================  ================================
0      T, slot 0       zero                              zero
1      T + 3, slot 1   live register (level 0)           zero
2      T + 7, slot 1   hold of level 0                   live register (level 1)
3      T + 10, slot 0  live register (level 2)           hold of level 1
=====  ==============  ================================  ================================

Crossbar A therefore reads rank A holds and live rank B registers, and crossbar B reads live
rank A registers and rank B holds. An idle slot gives zero at levels 0 and 1. An idle slot at
level 2 or 3 passes on its multiplier's product from the level before in its rank, and only this
case needs a configuration bit in the product path. Product registers load in every cycle and
are never clock-gated.

Sources and earlier products are carried in frame-rate hold registers, each loaded at a fixed
offset from its sample's T, so that every level sees its own sample's values. The output
selector picks for each of the eight terms one of the sample's 16 slot products with a 4-bit
code, in which code s gives slot s.

Number format
-------------

Carriers and phasors are 16-bit. Operands and products are 12-bit I and Q with 11 fraction bits,
rounded half to even and saturated symmetrically to plus or minus 2047. Each slot applies its
scale, a left shift of 0 to 7, before rounding. The corrected phasor is saturated to plus or
minus 32767, because near the end of a quadrant the correction can reach 32768. The formulas are
in the interface note, section Arithmetic. Results are bit-exact against the reference model,
which is written from the specification in SystemVerilog.

Configuration and swap
----------------------

- The shadow (16 slot words, TERM_SEL, FCW0 to FCW3, DELAY) and SWAP_AT sit in the APB domain.
  Software writes them and then COMMAND.ARM. While ARMED reads 1, writes to them end with
  PSLVERR. ARMED reads 1 while the APB side holds an arm or the core holds an accepted swap, and
  every APB decision on ARMED takes the value that COMMAND returns.
- When the arm reaches the core, the core copies the shadow and SWAP_AT into the pending bank in
  one qualified load. From then on the swap does not depend on the APB domain. The core holds
  the pending bank until S has left the output register, after the last stage has loaded from
  it, and takes no other arm before then. ARMED stays 1 for that time, also across an APB
  reset, so software never raises a new ARM while the core holds a swap.
- A 32-bit counter numbers the taken samples. The swap sample S is the first one, after the arm
  is accepted, with (n - SWAP_AT) mod 2^32 < 2^31. S carries a swap tag through the pipeline,
  and each stage loads its part of the active configuration from the pending bank when S
  reaches it. Earlier samples in flight finish on the old configuration.
- The NCO move of sample S already uses the new FCW, so phase(S + 1) = phase(S) + FCW_new and
  the carrier phase has no step.
- When S leaves the output register, DONE is set and SWAP_SAMPLE takes S. ARMED returns to 0
  once the APB side has seen it. CANCEL withdraws a swap whose sample has not been taken, also
  one accepted before an APB reset, and exactly one of DONE and CANCELLED ends every accepted
  swap that a core reset does not end.
  LATE tells that S differs from SWAP_AT.

The register map, the errors, the bounds on ARM and CANCEL and the outcome of requests that meet
are in the interface note, sections Configuration swap and APB registers.

Memories
--------

==========  ===============  =====  ======================  ===============  ==========
use         macro            count  arrangement             size (um)        area (um2)
==========  ===============  =====  ======================  ===============  ==========
NCO tables  fakeram7_256x32  4      one per NCO             8.36 x 42.00     1,404
delay line  fakeram_256x64   6      three wide, two deep    16.72 x 42.00    4,213
total                        10                                              5,618
==========  ===============  =====  ======================  ===============  ==========

- Every memory sits behind a wrapper. Read data is valid for one cycle only, so it is
  registered at once.
- An APB table access takes the first cycle in which no accumulator moves, so it waits at most
  one cycle and never delays a phasor.
- The delay line's three macros side by side hold the 192 bits of a sample, and one address bit
  picks the bank. Reads fall in slot 0 and writes in slot 1, one access per bank per cycle. A
  term read from an entry not written since the core reset is delivered as zero.
- The kit's simulation model ORs each write into the old word, so the testbench uses a
  corrected model of its own.

Size and outline
----------------

``MULTS_PER_RANK`` is 4. The first synthesis measured the whole design at three and at four
multipliers per rank (runs synth-m3 and synth-m4), with 41,827 and 48,921 cells, a step of 7,094.
The datapath alone steps by about 6,050, and the rest is the shadow, pending and level
configuration that grows with the slots. Three multipliers leave 11,173 cells under the 53,000 of
the statement of work and four leave 4,079, so four come nearest. The plan's step of about
9,000 was high, chiefly in the crossbars, which came out at 2,029 cells for both ranks at three
multipliers against the 5,000 planned.

Cells by unit at four multipliers per rank, in the netlist that the flow now builds (48,205
cells in all):

=====================================================================  =====================
unit                                                                   cells
=====================================================================  =====================
four NCOs and the table port                                           7,150
four mixers, 16 x 16 complex with rounding                             10,331
two ranks, eight complex multipliers and their operand crossbars       19,123
source and product holds                                               3,005
output selector and term registers                                     2,300
delay-line control and output stage                                    1,310
configuration, APB, crossings, counter, status                         3,130
input register, sample pipeline, frame slot and top level              1,856
total                                                                  48,205
=====================================================================  =====================

The NCOs are larger than the plan's 4,000 because each carries two 16 by 17 correction
multiplies.

The outline was derived from the four-multiplier netlist of run synth-m4 at the floorplan's 46 %
utilization and 1.6:1 aspect:

::

   cells          synth-m4, 48,921 cells                                 =   7,014.5 um2
   macros         from the table above                                   =   5,617.9 um2
   core area      (7,014.5 + 5,617.9) / 0.46                             =  27,461.7 um2
   height         sqrt(27,461.7 / 1.6) = 131.0 um, as 485 rows of 0.27 um =    130.95 um
   width          1.6 x 130.95 um, as 3,880 sites of 0.054 um             =    209.52 um
   utilization    12,632.4 / (209.52 x 130.95 = 27,436.6)                 =      46.0 %
   die            core and 2.16 um (eight rows) on each side             =  213.84 x 135.27 um

The outline is 213.84 x 135.27 um for the die and 209.52 x 130.95 um for the core, with the long
edge south. The RTL was frozen at commit ada453f ("Build the reset bypass from kit cells"), and the
outline with it: the floorplan now places every netlist in these fixed figures rather than sizing
the core from the netlist's area. The one RTL change since, two reset registers in each domain,
left the outline as it was. The frozen netlist (6,983.5 um2) fills it to 45.9 % at the
floorplan. After routing, 56,584 cells (taps, fill and memories aside) fill
51.2 % of the core (run route-1). Outside the two memory blocks (2,257 and 5,929 um2, channels
and gaps included) the synthesized cells fill 7,014.5 / 19,250 = 36 % of the area, which leaves
room for the crossbar's wires at the centre.

Pins follow the order of the interface note, section Ports. The south edge carries 4 x 33 = 132
carrier pins and 8 x 24 + 1 = 193 basis pins, 325 in all. The north edge carries 87 APB pins
(including ``apb_clk`` and ``apb_rst_n``), 2 core clock and reset pins and 34 test pins, 123 in
all. Pins on these edges are on M5, with a track pitch of 0.048 um.

::

   south   209.52 / 0.048 = 4,365 tracks for 325 pins
           carriers every 9 tracks (0.432 um) from the west core edge, 57.0 um under the NCOs
           basis terms every 15 tracks (0.720 um), 138.2 um, centred on the rest of the edge
   north   between the table block and the delay line, less a 2 um halo on each side,
           209.52 - 26.7 - 70.2 - 4 = 108.6 um
           123 pins every 16 tracks (0.768 um), 93.7 um

The carrier pins are packed under the NCOs so that the mixers sit below their tables. With the
pins spread evenly the phasor paths from NCO to mixer missed by 18.4 ps (runs place-1 to
place-3).

Floorplan
---------

The data flow runs from the carrier pins in the south-west through the mixers, fed by the NCOs
from the west, to the array at the centre, then east to the output selector and the delay line,
and back down to the basis pins in the south-east.

- The four NCO tables stand two by two at the west edge above the mixers, 26.7 x 84.5 um, all
  with pins facing east toward the NCO logic. A channel of about 10 um between the two columns
  takes the west column's 150 pins, which would otherwise face the east column's obstruction.
  NCOs 2 and 3, whose mixers lie farthest east, take the lower row (run place-3).
- The six delay-line macros stand three wide and two high in the north-east, 70.2 x 84.5 um, pins
  facing west, with channels of about 10 um between the columns for their pins.
- Stacked memories stand 0.48 um (ten M4 pitches) apart. Placed directly on one another, the
  upper memory's lowest pin lies 0.048 um above the lower one's M4 obstruction, where no wire can
  reach it without a spacing fault (runs route-1 and route-2).
- APB, the shadow, the pending bank and the crossings sit north-centre, near their pins.
- The crossbars sit at the centre with rank A to their west and rank B to their east. The holds
  sit beside the ranks.
- The input registers and mixers sit at the south edge under the tables. The output selector,
  term registers, delay-line control and output registers sit in the south-east under the delay
  line. The south band left under the macros is about 130.95 - 84.5 = 46.5 um high.

::

                north: apb_*, core_clk, core_rst_n, scan_*, test_mode
   +----------------------------------------------------------------------------+
   | [T]>  [T]>   NCO logic    APB, shadow,                 <[DL]  <[DL]  <[DL] |
   |                           pending bank                                     |
   | [T]>  [T]>                                             <[DL]  <[DL]  <[DL] |
   |              rank A   crossbars   rank B                                   |
   |              holds                holds        output selector             |
   | input registers, mixers                        delay control,              |
   |                                                output registers            |
   +----------------------------------------------------------------------------+
     car0 .. car3 (west)                       bas0 .. bas7, bas_valid (east)

   [T] table, [DL] delay-line macro, > and < mark the side with the pins

Power grid and IR drop
----------------------

Signals route on M1 to M7. The block's grid is M1 and M2 rails along the rows, M5 and M6 straps,
and M7 straps, which are the block's supply pins. The chip's M8 and M9 carry power above it and
land on the M7 straps. The macros' M4 supply pins are reached by the M5 straps that cross them.

The static drop is held to 3 % per rail, 21 mV at the typical 0.7 V supply, measured from the
block's M7 pins. The drop in the chip's M8 and M9 belongs to the chip's own budget, since the
two add. The power is that of the workload on the final netlist, with the macros at their
estimates:

::

   delay line   6 x 3 mW  =  18 mW
   tables       4 x 2 mW  =   8 mW
   macros                    26 mW  =  37 mA at 0.7 V, 18 mW of it in the north-east block

On the workload's traffic window the block draws 83.6 mW at TT, 54.5 mW of it in the memories,
and the static drop from the M7 pins is 2.25% on VDD and 2.29% on VSS (run ir-1, and again in
signoff-3). Both figures rest on the memories' estimated power.

Clock tree and clock gating
---------------------------

``core_clk`` and ``apb_clk`` enter north-centre. Most of the core tree's leaves are in the array,
and its longest branches run to the input and output registers at the south corners. We bound
the tree's skew, because the crossbar transfers start and end in the array and skew spent on one
is taken from another. The ``apb_clk`` tree is small and stays north-centre.

Sample-rate registers (holds, NCO, term and configuration registers) are clock-gated with ICG
cells behind a wrapper. Their test enable is driven by ``scan_en``, so every gate is open in
``shift``. Operand and product registers load in every cycle and are not gated.

Scan
----

Scan is full, in 16 chains, shifted at 100 MHz. Chains do not mix clocks. The ``apb_clk`` flops
have a chain of their own, which needs no lockup latches, and the ``core_clk`` flops fill the
other 15, balanced by length. The reset synchronizer flops stay off the chains, and ``test_mode``
bypasses them. The SRAMs are not scanned, but the registers in their wrappers are on the chains.
Flops are swapped for scan flops after the floorplan and stitched by location after the first
placement, and ``scan_en`` gets a buffer tree. A scan shift simulation runs through every chain.

Timing targets
--------------

========================  ============================================================
target                    value
========================  ============================================================
setup                     SS, 0.63 V, 100 C
hold                      SS and FF (0.77 V, 0 C)
uncertainty               30 ps setup, 10 ps hold
``core_clk``              1.0 ns in ``func``
``apb_clk``               10 ns, asynchronous, in ``func``
both clocks               10 ns in ``shift`` and ``capture``
hold slack                at least +10 ps at sign-off, every mode and corner
``car*`` input delay      400 ps (the carrier mixer abuts)
``bas*`` output delay     450 ps
``apb_*`` delays          4 ns in and out
crossings                 at most 2 ns, asynchronous inputs too
latency                   at most 24 cycles (21 by design)
throughput                at least 491.52 samples per 1,000 cycles
threshold voltage         LVT, with SLVT only where timing needs it, at most 32 % of cells
========================  ============================================================

The port budgets leave the following inside the block:

::

   carrier input   1,000 - 400 - 30   =    570 ps, pin to input register
   basis output    1,000 - 450 - 30   =    520 ps, output register to pin
   APB            10,000 - 4,000 - 30 =  5,970 ps

The crossings and the two asynchronous resets carry the only timing exceptions. Each has a
maximum delay of 2 ns and no hold check, because the clocks are asynchronous and the synchronizers
release the resets on their own clock. The bound makes the far side take a request well before its
data can change. For an arm raised at ``apb_clk`` edge F:

::

   request and shadow data reach the core          by F + 2 ns
   two synchronizer edges                          by F + 4 ns
   pending bank loads on the next core edge        by F + 5 ns
   earliest edge at which the shadow can change       F + 10 ns

In ``shift`` the crossings keep the same bound and have no hold check, because every scan flop
takes its scan input and a crossing path captures nothing. Both resets are held released there,
which keeps the raw resets that ``test_mode`` passes around the synchronizers out of the shift
paths. Without these constraints run route-1 missed hold on 474 crossing paths and removal at
four synchronizer clear pins in ``shift``. We did not pad those paths, which would have taken
about 2,000 hold buffers on paths that carry no data in ``shift``.

In ``capture`` the crossings keep the same bound and no hold check, and the resets have none.
Timed with the capture constraints, the layout of run route-4 missed removal at the four
synchronizer clear pins by up to 40 ps, because the reset pins reach them with little more than a
port buffer while their clock comes through the tree. The flow's repair times ``capture`` beside
``func`` since run route-5, and pads those four paths.

The hold target leaves room for the chip, which times eight copies of the block flat. Hold inside
a block read flat at a top has come out 4 to 6 ps worse than the block alone, and every path into
a memory rests on its typical-only view.

The workload run prints ``FIGURE latency_cycles`` and ``FIGURE samples_per_kcycle`` (output
samples per 1,000 cycles at the full carrier rate), which the limits read as
``bench_latency_cycles`` and ``bench_samples_per_kcycle``. It measures a latency of 21 cycles and
500.00 samples per 1,000 cycles, one output in every second cycle.

Revision 1.1
------------

Revision 1.1 adds TERM_CONJ, one conjugate bit for each term, so that a product and its mirror
image come from one multiply chain. The register and its rules are in the interface note. The
bits travel with the configuration: a shadow register on a clock gate of its own in the APB
domain, eight bits at the top of the core's pending bank, which keeps its gate and its qualified
crossing, and active bits on the output selector's select gate, which loads at the swap sample.
The negation of Q sits between the term select and the term registers, in the cycle that the
selection already has, so the latency stays 21 cycles. Q lies in -2047 to 2047, so the negation
is exact.

Release 1.0 stays frozen. The RTL, model and testbench changes of revision 1.1, and those of the
swap-control repair, are patches in ``eco/`` applied to a copy. Release 1.1 was a functional ECO
on the routed database of release 1.0 (record Revision 1.1 by functional ECO in ``runs/``). With
the swap-control repair the copy's synthesized mixers no longer match release 1.0's closely
enough for the register comparison to decide them, so the copy is laid out by the release 1.0
stages in the same floorplan, with the speed grade's hold and tree settings (record Swap-control
repair). The revision has its own sign-off configuration, ``signoff/pimb_eco.toml``, on the same
limits.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is the revision 1.1 function in a smaller outline, for a chip with less room for each
transmit path. RTL, model, testbench, ports, clocks, modes, constraints and budgets are those of
revision 1.1, and so is the netlist, which the release 1.0 synthesis script builds from the
revision 1.1 copy. Only the layout differs. It is built by the same flow from the settings file
``flow/compact.tcl`` and signed off by the configuration ``pimb-compact``, whose limits add a die
area of at most 22,480 um2.

The outline was derived from that netlist before the first placement, at 60 % starting
utilization and 1.6:1:

::

   cells          revision 1.1 netlist, 49,111 cells                     =   7,062.5 um2
   macros                                                                =   5,617.9 um2
   core area      (7,062.5 + 5,617.9) / 0.60                             =  21,134.0 um2
   height         sqrt(21,134.0 / 1.6) = 114.93 um, as 426 rows of 0.27 um =    115.02 um
   width          1.6 x 115.02 um, as 3,408 sites of 0.054 um             =   184.032 um
   utilization    12,680.4 / (184.032 x 115.02 = 21,167.4)                =      59.9 %
   die            core and 2.16 um on each side                          = 188.352 x 119.34 um
   die area                                                              =  22,477.9 um2

Area budget
~~~~~~~~~~~

The outline leaves less room than 60 % suggests, because cells grow after synthesis: the scan
swap, the port buffers, the clock tree and the repairs took release 1.0 from 7,014.5 um2
synthesized to 7,729 um2 placed and 8,698 um2 routed. The budget is therefore made on the rows
that remain once the memory blocks, their halos and the channels are taken out, at placement and
after routing:

=============================================  ===============  ====================  ===============
figure                                         route-5 (1.0)    plan, compact         compact-2
=============================================  ===============  ====================  ===============
row area outside the memory blocks             18,689 um2       12,440 (10 um         13,847 um2
                                                                channels), 14,000
                                                                (4 um)
cells placed                                   7,729 um2        7,771 as 1.0          7,793 um2
cells routed                                   8,698 um2        8,831 as 1.1          8,290 um2
rows filled, placed                            41.4 %           63 %, 56 % at 4 um    56.3 %
rows filled, routed                            46.5 %           71 %, 63 % at 4 um    59.9 %
=============================================  ===============  ====================  ===============

Two measures are part of the budget. The memory channels narrow from 10 um to 4 um, which gives
the rows back most of the channels' area, and the hold cells are cut to less than half of
route-5's (below). The placement density is 0.72, above the placed utilization of 63.4 % of the
core, so that the placer can spread the arrays and crossbars. The congestion map of the first
compact placement showed no area over capacity after the global route, so neither gets padding
or a region of its own.

Floorplan
~~~~~~~~~

The four tables stand in one row along the north edge, west of the north pins, with their pins
facing east, and the NCOs sit under them. The delay line keeps release 1.0's block of three
columns and two rows in the north-east, pins facing west. The array and crossbars fill the
centre, and the input and output registers sit at the south edge by their pins. The release 1.0
topology, tables two by two at the west edge, was compared with it at placement and global route
(record Compact derivative): it missed the NCO to mixer path by 34.8 ps at placement and crowded
the area where the crossbars meet the delay line, for crossbar transfers 20 um shorter on average
that keep more than 480 ps of slack in both.

=======================================  ===============  ===============================
memory                                   orientation      lower-left corner (um)
=======================================  ===============  ===============================
table of NCO k, k = 0 to 3               MY               x = 2.160 + 12.366 k, y = 75.168
delay line, bank 0, column c             R0               x = 128.000 + 20.736 c, y = 75.168
delay line, bank 1, column c             R0               x = 128.000 + 20.736 c, y = 32.688
=======================================  ===============  ===============================

The channels between memory columns are 4 um, set by the memory pins' wires alone: the tables'
pins face the next table's back, and the delay line's face the column to their west. The
detailed routes of compact-1 and compact-2, memory nets included, ended with no violation. The 2 um halos fill
the channels, so no row lies in them. Stacked delay-line memories keep the 0.48 um gap of
release 1.0.

::

                 north: apb_*, core_clk, core_rst_n, scan_*, test_mode
   +--------------------------------------------------------------------+
   | [T]> [T]> [T]> [T]>   APB, shadow,              <[DL] <[DL] <[DL]  |
   |                       pending bank                                 |
   | NCOs                                            <[DL] <[DL] <[DL]  |
   |        rank A   crossbars   rank B                                 |
   | input registers, mixers         output selector, delay control,    |
   |                                 output registers                   |
   +--------------------------------------------------------------------+
     car0 .. car3 (west)                   bas0 .. bas7, bas_valid (east)

Pins
~~~~

The pins keep release 1.0's order and edges. The carrier pins face the abutting carrier mixer, so
they keep their places, and the 400 ps input budget keeps its meaning. Only the term pins and the
north pins narrow:

========================  =========  =====================  ================================
group                     pins       pitch                  centres, x (um)
========================  =========  =====================  ================================
carriers, south           132        0.432 um (9 tracks)    2.364 to 58.956, as in 1.0
terms and bas_valid       193        0.624 um (13 tracks)   62.796 to 182.604
north                     123        0.624 um (13 tracks)   49.740 to 125.868
========================  =========  =====================  ================================

The north pins stand between the table row and the delay-line block. ``core_clk`` lies 11 um
west of the die's centre line.

Power grid
~~~~~~~~~~

The same power in 22 % less area raises the current density by 30 %. Scaled from route-5's
2.25 % on VDD, the drop on release 1.0's pitches would come near 2.9 %, too close to the 3 %
limit to leave room for the memories' estimated power. The M1 and M2 rails, 18 nm wide, are the
narrowest conductors of the grid and carry each row's current to the nearest M5 strap pair, and
a rail's drop grows with the square of the distance between pairs. We therefore closed the M5
pairs from 10.8 um to 7.2 um, which takes one more pair, about seven M5 tracks, in every 21.6 um
out of 450. M6 keeps 10.8 um and M7 keeps 21.6 um, so the block's supply pins on M7
keep their pitch. The sign-off measures 2.02 % on VDD and 1.97 % on VSS at the workload
(signoff-compact-1 and signoff-compact-3), under the aim of 2.5 %. The estimate rests on the memories' estimated power.

Hold
~~~~

Route-5 carries 9,410 hold cells of 756 um2, two thirds of them on scan hops. The derivative
fixes them at three causes:

- Scan hops between clock leaves see the leaves' skew. After the tree, each chain's flops are
  regrouped by leaf, with the chain's members and ends kept, so that most hops stay within one
  leaf. The inversion parity of each chain stays that of its length.
- The hold repair runs on the ends under its margin only, as the revision 1.1 ECO does.
- The hold repair may use the kit's delay cells HB1xp67 to HB4xp67 in LVT, which the flow bars
  for every other command.

The margins are those of release 1.0: 12 ps after the tree (35 ps at the memory inputs), 15 ps at
global route and 13 ps after routing, against the sign-off's aim of +10 ps. compact-2 carries
5,415 hold cells of 335 um2, 44 % of route-5's area.

Clock roots and timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first buffer of each clock tree stands at the core's edge beside its port, so that the
port's net is a few microns long and the clock pin's load is that buffer's input. Where the tree
builder left it, ``apb_clk``'s root lay 63 um from the port, and the models, which time the
clock pin from an ideal edge, carried that wire in every ``apb_clk`` arc, up to 3.9 ps more than
the sign-off counts behind the chip's driver. The models time a cell whose inputs share one net
one input at a time, as the sign-off does.

Speed grade (release 3.0)
-------------------------

Release 3.0 is the revision 1.1 function with ``core_clk`` at 909 ps (1.1 GHz), for the chip's
faster bin. It takes the place of a 1.x copy in the chip without any change there. The carrier
rate stays 491.52 MSps, so a sample has 2.24 cycles on average and the gaps are still two and
three cycles, which the frame grid takes as it is. Releases 1.0, 1.1 and 2.0 stay as they are.

The sources are the revision 1.1 copy and a bench patch (section Bench corrections), and the
copy's design description gives ``core_clk`` a period of 0.909 ns. The layout is built by the
same flow from the settings file ``flow/fast.tcl``. It keeps release 1.0's outline and floorplan
and takes release 2.0's hold settings: the kit's delay cells for the hold repair, scan order by
clock leaf, hold repair only at ends under the margin, and clock roots at their ports. Every
stage times a cell whose inputs share one net one input at a time, as the sign-off does. The
``func`` constraints are ``constraints/fast/func.sdc``, and ``shift`` and ``capture`` keep those
of release 1.1. The sign-off configuration is ``pimb-fast``. Its limits are those of release 1.0
with ``core_clk`` at 0.909 ns and the memories' power estimates raised with the clock.

Timing targets
~~~~~~~~~~~~~~

========================  ============================================================
target                    value
========================  ============================================================
``core_clk``              909 ps (1.1 GHz) in ``func``
setup                     SS, 0.63 V, 100 C
hold                      SS, TT and FF
uncertainty               30 ps setup, 10 ps hold
OCV                       5 %
``apb_clk``               10 ns, asynchronous, in ``func``
both clocks               10 ns in ``shift`` and ``capture``
setup slack               at least +10 ps at SS
hold slack                at least +10 ps, every mode and corner
``car*`` input delay      400 ps
``bas*`` output delay     450 ps
``apb_*`` delays          4 ns in and out
crossings, APB to core    at most 1.6 ns
crossings, core to APB    at most 2 ns, as in 1.0, asynchronous resets too
memory power estimates    3.3 mW per 256x64, 2.2 mW per 256x32
========================  ============================================================

The uncertainty keeps release 1.0's absolute figures, because the clock jitter that it covers
does not shrink with the period. OCV stays 5 %. The port budgets are absolute too, because the
carrier mixer that abuts the south edge and the canceller are unchanged. Inside the block they
leave:

::

   carrier input     909 - 400 - 30   =    479 ps, pin to input register
   basis output      909 - 450 - 30   =    429 ps, output register to pin
   APB            10,000 - 4,000 - 30 =  5,970 ps, as in 1.0

The memory power estimates are release 1.0's 3 mW and 2 mW scaled with the clock, by
1,000 / 909. Power and IR drop figures that rest on them are estimates.

Drop-in rule
~~~~~~~~~~~~

The ports, their pin places and pin layers, the outline and the M7 supply straps, which are the
block's supply pins, must be exactly those of release 1.1's abstract (``views/1.1/pimb.lef``).
The die is therefore 213.84 x 135.27 um, and its area must not exceed 28,927 um2. The function
is that of revision 1.1, cycle for cycle at the ports, and the latency stays 21 cycles for every
sample, configuration and delay. Rank A keeps its two stages, because a third would make the
loop nine cycles and the latency 25 (section Two-pass schedule).

Clock crossings
~~~~~~~~~~~~~~~

At 909 ps the 2 ns bound of release 1.0 no longer covers the APB-to-core access crossing. The APB
side loads the access fields (kind, direction, index and write data) on the same ``apb_clk``
edge at which it raises the access request. In the core the request passes the two-stage
synchronizer, and the synchronized request enables the load of the access register. In the
revision 1.1 copy (``pimb_core_access`` and ``pimb_swap_control``) the access register and the
pending bank load at the third ``core_clk`` edge of this sequence:

::

   first synchronizer stage samples the request          edge C
   second stage passes it, the load is enabled           edge C + 1
   access register or pending bank loads                 edge C + 2  =  C + 1,818 ps

Edge C can follow the request's arrival at the synchronizer closely, and the request can arrive
long before the data that left with it. A data bit must therefore reach its register within two
core cycles, 1,818 ps, of its launch, less the register's setup time and the skew between the
synchronizer's clock and the register's clock, which the bound does not count. The bound allowed
by the limits, 2 ns, would accept a bit that arrives at 1,950 ps. That bit misses the load at
1,818 ps, and the core takes its old value. The speed grade's constraints therefore bound every
APB-to-core crossing at 1,600 ps, which leaves 218 ps for setup and skew.

The pending bank loads on the same count of edges after the arm request. The shadow leaves the
APB side at least two ``apb_clk`` cycles before the arm, because ARM is a transfer of its own and
shadow writes are refused while armed. The access fields, not the shadow, therefore set the
bound. The core-to-APB crossings keep 2 ns, because the APB side loads the read data two
``apb_clk`` cycles (20 ns) after its first synchronizer stage samples the acknowledge.

Throughput and workload
~~~~~~~~~~~~~~~~~~~~~~~

The throughput goal stays 491.52 samples per 1,000 cycles. At 1.1 GHz the carriers need only
491.52 x 0.909 = 446.8 samples per 1,000 cycles, so release 1.0's goal is the stricter and is
kept.

The released workload keeps the strobe pattern of 491.52 MSps at 1.0 GHz, in cycles. At 909 ps
a cycle the same pattern carries 491.52 / 0.909 = 540.7 MSps, about a tenth more samples per
second than the chip will send. The power and IR drop that the sign-off takes from the workload
are therefore an upper bound for the speed grade.

Bench corrections
~~~~~~~~~~~~~~~~~

The revision 1.1 bench cannot pass at 0.909 ns, because its 1 ps precision rounds the half
period of 454.5 ps to 455 ps while it predicts from 909 ps, and because its core reset run counts
the three ``apb_clk`` edges to the reset flag from the fall of ``core_rst_n`` instead of from E0
(interface note, section Core reset, and design review, finding F1). The patch
``fast/bench.patch``, applied after the revision 1.1 patches, corrects these two faults and
nothing else, so that the bench predicts from the period that the clock really has and counts
from E0.

Path classes and levers
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis for 909 ps closes most of the period. Laid out in release 1.0's settings, the netlist
synthesized for 1.0 GHz left 107 setup endpoints under +10 ps at SS once the tree was built,
worst -31.0 ps, in the NCO correction, the mixers and both ranks. The netlist synthesized for
909 ps left 21, worst -21.7 ps in rank B, and the flow's own sizing and buffering closed them
after the tree and at global route. The tree builder spends skew on the NCO correction, with the
table words early and the phasors late, so the core tree spreads over about 65 ps at SS, and the
speed grade's tree stage allows 70 ps. The registers on port paths stay within the sign-off's
bound of 5 % of the period from the mean. No class stayed under the margin, so the NCOs keep
release 1.0's places and the RTL is revision 1.1's, with rank A at two stages.

Synthesis leaves some 8,000 cells with one net on two inputs, mostly AO32x1, AO332x1 and OA332x1
standing for AO22, AO322 and OA322, because the kit draws them smaller. Every stage of the speed
grade times such inputs one at a time, as the sign-off does, so that its repairs see the
sign-off's delays.

The trial's classes, each lever with its figures before and after, and the closure of the
routed layout are in the run record Speed grade at 1.1 GHz.

Low-power respin (release 4.0)
------------------------------

Release 4.0 is the revision 1.1 function at 1.0 GHz in a layout that draws less power, for the
chip's volume bin. It takes the place of a 1.x copy in the chip without any change there, and it
carries spare cells for later metal-only changes. Function, ports, latency in cycles, outline and
pins are those of release 1.1. Releases 1.0, 1.1, 2.0 and 3.0 stay as they are.

The sources are the revision 1.1 copy, the speed grade's bench patch ``fast/bench.patch`` and
the respin's RTL patch ``low/rtl.patch``, applied in that order. The bench's two corrections
hold at 1.0 ns as well (section Bench corrections). The RTL patch gates the memory
clocks and changes when each NCO reads its table. The ports see the same values in the same
cycles as in revision 1.1, so the model and the bench stay as they are. The layout is built by
the same flow from the settings file ``flow/low.tcl``. It keeps release 1.0's outline and macro
places, and takes release 2.0's hold settings and clock roots at the ports, as the speed grade
does. Its hold margin after routing is 16 ps, 3 ps above the others', because the speed grade's
router read hold on its APB inputs 3 ps better than the sign-off did. All stages time a cell
whose inputs share one net one input at a time. The ``func``
constraints are ``constraints/low/func.sdc``, and ``shift`` and ``capture`` keep those of
release 1.1. The sign-off configuration is ``pimb-low``. Its limits are those of release 1.0
with a goal of at most 76.8 mW at the workload.

Targets
~~~~~~~

========================  ============================================================
target                    value
========================  ============================================================
power                     at most 76.8 mW at the workload at TT (planned about 70 mW)
``core_clk``              1,000 ps (1.0 GHz) in ``func``
setup                     SS, 0.63 V, 100 C
hold                      SS, TT and FF
uncertainty               30 ps setup, 10 ps hold
OCV                       5 %
``apb_clk``               10 ns, asynchronous, in ``func``
both clocks               10 ns in ``shift`` and ``capture``
setup slack               at least +10 ps at SS
hold slack                at least +10 ps, every mode and corner
``car*`` input delay      400 ps
``bas*`` output delay     450 ps
``apb_*`` delays          4 ns in and out
crossings, APB to core    at most 1.8 ns
crossings, core to APB    at most 2 ns, as in 1.0, asynchronous resets too
die                       213.84 x 135.27 um, at most 28,927 um2, with 1.1's pins
static IR drop            at most 3 % per rail
threshold voltage         SLVT at most 32 % of cells
routing                   M1 to M7
memory power estimates    3 mW per 256x64, 2 mW per 256x32, as 1.0
========================  ============================================================

The power goal is 10 % below eco-10's 85.3 mW at the workload (85.3 x 0.9 = 76.8 mW). The
clocks, uncertainty, OCV and port budgets are release 1.0's, and so are the times that the
budgets leave inside the block (section Timing targets). The outline, die, pin places, pin
layers and M7 supply straps must be exactly those of release 1.1's abstract
(``views/1.1/pimb.lef``), as for the speed grade (section Drop-in rule). Lower
power leaves the static drop more margin under 3 % than release 1.1 had.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off measures route-5 at 84.8 mW on the workload at TT (integration notes, section
Power and leakage) and eco-10 at 85.3 mW (record Revision 1.1 by functional ECO). Route-5's parts
are:

=============================================================  ==========
part                                                           power (mW)
=============================================================  ==========
memories, from their Liberty                                   28.5
memories, the specification's estimates added by the sign-off  26.0
combinational cells                                            16.7
sequential cells                                               9.7
clock tree                                                     3.9
total                                                          84.8
=============================================================  ==========

Leakage, 1.4 mW at TT, lies inside these parts. The memories have taken about two thirds of the
total since the first power run (54.5 of 83.6 mW on route-2, record Power and IR drop on the
routed layout). We find four causes:

- The memories' Liberty charges 1.345 pJ on each rise and each fall of the memory clock,
  whatever ``ce_in`` does. A macro with an ungated clock therefore costs
  2 x 1.345 pJ x 1 GHz = 2.69 mW, and the ten macros 26.9 mW. In revision 1.1 no memory
  clock is gated, so nearly all of the memories' 28.5 mW is their clock pins.
- The delay-line banks are enabled only for their reads and writes. At 491.52 MSps a sample
  arrives every 2.035 cycles and makes one write and at most one read, spread over the two
  banks, so each bank is enabled in at most about one cycle in two (49.2 %). Its clock is not
  gated.
- Each NCO reads its table in each cycle that APB does not take, although its phase moves only
  on the carrier strobe. The word register and the phasor then reload the values that they hold.
- eco-10 carries 9,418 hold cells, 6,269 of them on scan hops (record Speed grade at 1.1 GHz,
  section Hold cells). A hold cell on a scan hop toggles with the functional output of the flop
  that drives it. With release 2.0's hold settings compact-2 needs 5,415 and fast-1 5,017.

Levers
~~~~~~

- Memory clock gates. Each delay-line bank's clock passes a gate enabled by the bank's
  access, and each table's clock a gate enabled by its access (section Memory clock gates).
- Table reads only where the word is needed (section Table-read rule). With it each table is
  clocked on the strobe and for APB, about one cycle in two, like a delay-line bank.
- Release 2.0's hold settings and clock roots at the ports, as in release 3.0. With them
  releases 2.0 and 3.0 need about 5,000 hold cells, so they are planned to remove about 4,000
  of eco-10's, most of them on scan hops.
- Register clock gating beyond revision 1.1's only where the run record shows a register group
  that loads in each cycle while its value changes once a sample, with the saving measured.
- SLVT recovery on paths with slack. It lowers the cells' leakage at SS (1.145 mW on route-5)
  but hardly the TT figure (0.155 mW), so it is reported and not counted on.

The planned gain of the two memory gates follows from the clock-pin charge and the access share:

::

   clock pin, ungated          2 x 1.345 pJ x 1 GHz         =   2.69 mW a macro
   clocked share               491.52 / 1,000               =   49.2 % of cycles
   saved a macro               2.69 x (1 - 0.492)           =   1.37 mW
   delay line, planned         6 x 1.37                     =   8.2 mW
   tables, planned             4 x 1.37                     =   5.5 mW
   eco-10 less both            85.3 - 8.2 - 5.5             =  71.6 mW

The hold settings are planned to bring the total to about 70 mW. Neither gate alone reaches the
goal (85.3 - 8.2 = 77.1 mW), so both are needed. Part of this gain is the memory model's (section
Memory model caveat).

The sign-off measured 65.7 mW on layout low-2 (run record Low-power respin at 1.0 GHz). The
delay line's gates saved 12.3 mW, more than planned, because the workload programs a delay of 0
and its banks are clocked in a quarter of the cycles. The tables saved 5.4 mW and the hold
settings 1.0 mW.

Table-read rule
~~~~~~~~~~~~~~~

Each NCO reads its table in these cycles only:

- on the carrier strobe, addressed with the new phase, as in revision 1.1,
- in core reset, so that the phasor is known when the reset ends,
- for an APB table access, read or write,
- once after each table write, at the current phase.

Each NCO has a refresh bit. A table write sets it, and the next lookup, in the first cycle that
APB leaves free, reads the table at the current phase and clears it. A write at edge A therefore
reloads the phasor by edge A + 3. The word register, ``word_valid`` and the phasor load only
after such a read. In all other cycles they hold, where revision 1.1 reloaded the same values, so
the ports see no difference.

The visibility rule for table writes (interface note, section NCO and phasor) is kept: a table
write that completes on APB at least 4 core cycles before t0 of sample n is seen by sample n.
The refresh read is what keeps it. Without it a table loaded while the carriers are idle would
never reach the phasor. The workload loads its tables after the core reset, and its sample 0
would mix with the phasor that was read from the unloaded table in reset (design review,
finding L1).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Six gates are added, all behind the clock-gate wrapper ``pimb_clock_gate`` with ``scan_en`` as
test enable:

=================  =====  ==================  =============================================
gate               count  clocks              enable
=================  =====  ==================  =============================================
delay-line bank    2      three macros each   the bank's registered enable (``ram_enable``)
NCO table          4      one table each      the table's access, lookup or APB
=================  =====  ==================  =============================================

Each gate's enable is also the chip enable of its macros, so a macro sees the same accesses as
before. The bank enable is a register output, and the table enable is a short cone from
registers (the registered strobe, the reset, the refresh bit and the table port's select). The
sign-off times each as a gating check. In ``shift`` the gates pass the clock, as all gates in
the design do. In ``capture`` the memories are clocked only on their accesses. They are not
scanned, so the test coverage does not change.

A gate must not put its delay into the macros' insertion delay, because that delay comes
straight off the memory-input hold (+29.4 ps at FF on route-5). The released tree stage takes
each memory clock pin off the clock, gives it a buffer of its own and joins that buffer to the
nearest free register-tree buffer of height 3 (2 where none is free). Behind a gate the net holds
no register-tree buffer, so that stage would stop, and a gate near the root would give the
macros a branch apart from their registers' tree.

The respin's tree stage (``flow/8_cts.tcl``, section MEMORY CLOCK GATES) therefore takes each
gate's clock pin off the clock too. It places the gate amid its memories' buffers and joins its
clock pin to the nearest free register-tree buffer of height 2, with each memory's buffer
behind the gate. A memory is then clocked through a gate and a buffer below a height-2 buffer,
where a register has one leaf buffer, so the memories are clocked later than their registers
(on layout low-2, 285.5 ps at SS on average against 231.8 ps), and the hold repair pads their
inputs to its larger memory margin. The height is the setting
``memory_gate_join_height``, 2 in ``flow/low.tcl``. Its default 0 leaves the gates on the clock
and keeps the released behaviour, so route-5 rebuilds to its DEF checksum. The run record gives
memory-input setup and hold by class.

Spare cells
~~~~~~~~~~~

The core is divided into a grid of ten columns by six rows. Each field that reaches outside the
memories and their channels gets one group of spare cells, at the free place of a 1.08 um by
2.16 um lattice nearest to the field's middle, so that a later metal-only change finds each cell
type within a short wire of most points. Sixteen fields lie wholly on the memories, which leaves
44 groups. A group holds:

====================  =====  ==============================================
cell                  count  use
====================  =====  ==============================================
``NAND2x1``           2      logic
``NOR2x1``            2      logic
``INVx2``             2      logic
``BUFx2``             2      logic and buffering
``AO22x1``            1      logic
``OAI22x1``           1      logic
``DFFHQNx1``          2      non-scan flops
``TIELOx1``           1      ties the group's data inputs low
total                 13
====================  =====  ==============================================

The 44 groups give 572 cells and 66.7 um2, about 1 % of the placed cells. The name of each
spare cell begins with ``spare_`` and gives its group and type (``spare_07_nand2_0``). The cells
take part in no function.

A flop with a tied clock pin is an unclocked register, which the sign-off's constrained check
refuses in every mode. The spare flops are therefore clocked from ``core_clk``, and the tree
builder gives each the nearest leaf, so that a later change also finds a clock at each group.
Their D inputs are tied. They are on no scan chain, because they take part in no function.
The project's scan trace allows flops without scan of two kinds only: those with an
asynchronous set or clear (the reset synchronizers and the core reset flag), for which the kit
has no scan flop, and the spare flops, which it finds by their prefix.

The groups are placed after global placement, in the detailed placement stage
(``flow/spare_cells.tcl``), and the repairs leave them where they are. The list of spare cells
is handed off with the release 4.0 views.

On layout low-2 the spare cells add 40.6 fF of clock load at SS and draw 0.11 mW at the
workload, almost all of it in the flops' clock pins.

Clock crossings
~~~~~~~~~~~~~~~

The APB-to-core access crossing has the same three-edge sequence as in the speed grade (speed grade,
section Clock crossings), with core edges 1,000 ps apart:

::

   first synchronizer stage samples the request          edge C
   second stage passes it, the load is enabled           edge C + 1
   access register or pending bank loads                 edge C + 2  =  C + 2,000 ps

A data bit that leaves with the request must reach its register within two core cycles,
2,000 ps, of its launch, less the register's setup time and the skew between the
synchronizer's clock and the register's clock. The 2 ns that the limits allow equals the two
cycles and leaves nothing for setup and skew. The respin's constraints therefore bound every
APB-to-core crossing at 1,800 ps, which leaves 200 ps for them. The core-to-APB crossings keep
2 ns, because the APB side loads the read data two ``apb_clk`` cycles (20 ns) after its first
synchronizer stage samples the acknowledge.

Memory model caveat
~~~~~~~~~~~~~~~~~~~

The kit's memory models charge a clock edge with the chip enable low as fully as an access. A
real macro spends less in an idle cycle, so part of the memory gates' saving is the model's, and
the respin's power figures state this. The sign-off's per-macro estimates of 3 mW and 2 mW do not
depend on the clock and stay as they are, so the memories' power remains an estimate.
