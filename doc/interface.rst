Galaxite-PIMB interface
=======================

Galaxite-PIMB takes four carrier streams and returns eight passive-intermodulation basis terms.
This note gives everything that can be seen at the ports and in the registers, in enough detail
to build a testbench and a reference model from it. Cycle numbers count rising edges of
``core_clk`` unless ``apb_clk`` is named.

The note describes revision 1.1. It adds one register to release 1.0, TERM_CONJ, which
conjugates single terms. Every rule that holds only from revision 1.1 is marked so, and release
1.0 is the same block without TERM_CONJ, with address 0x0080 unmapped.

Ports
-----

The wide buses lie on the south edge, west to east in the order of the first two rows, LSB
first, carrier- or term-major, I before Q. Everything else lies on the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - use
   * - ``car{k}_i``, ``car{k}_q``, ``car{k}_valid`` (k = 0 to 3)
     - 16, 16, 1
     - in
     - core_clk
     - carrier k, two's complement, full scale 32768
   * - ``bas{t}_i``, ``bas{t}_q`` (t = 0 to 7), then ``bas_valid``
     - 12, 12, 1
     - out
     - core_clk
     - basis term t, two's complement, 11 fraction bits
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     -
     - 1.0 GHz clock and its active-low reset
   * - ``apb_clk``, ``apb_rst_n``
     - 1
     - in
     -
     - 100 MHz clock, asynchronous to ``core_clk``, and its active-low reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     -
     - in
     - apb_clk
     - APB3 slave request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     -
     - out
     - apb_clk
     - APB3 slave response
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     -
     - in
     -
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[15:0]``
     -
     - out
     -
     - chain outputs; tied low in the RTL and connected when the chains are stitched

In functional operation ``scan_en`` and ``test_mode`` must be 0. With ``test_mode`` at 1 and
``scan_en`` at 0 (the capture cycles of a scan test) the block works as in functional operation,
except that both reset synchronizers are bypassed, so that the resets act straight from the pins
(see `Resets`_). The port order on the south
edge is ``car0_i``, ``car0_q``, ``car0_valid``, ``car1_i`` and so on to ``car3_valid``, then
``bas0_i``, ``bas0_q``, ``bas1_i`` and so on to ``bas7_q``, then ``bas_valid``.

Release 2.0, the compact derivative of revision 1.1, has the same ports, order and edges in a
smaller outline. Its pin places are (release 2.0 only):

=====================  ==============================  ==============  =====================
edge                   pins                            first to last   pitch
                                                       centre, x (um)
=====================  ==============================  ==============  =====================
south                  ``car0_i`` to ``car3_valid``    2.364 to        0.432 um, as in 1.0
                                                       58.956
south                  ``bas0_i`` to ``bas_valid``     62.796 to       0.624 um
                                                       182.604
north                  APB, clocks, resets, test       49.740 to       0.624 um
                                                       125.868
=====================  ==============================  ==============  =====================

The die of release 2.0 is 188.352 x 119.340 um; that of releases 1.0 and 1.1 is 213.84 x
135.27 um. The integration notes give the rest of each outline.

Resets
------

Each clock domain has its own reset. Both are asserted asynchronously and released through a
two-stage synchronizer in their own domain.

Core reset
~~~~~~~~~~

Let E0 be the first ``core_clk`` edge after ``core_rst_n`` falls. The synchronized reset is
registered twice before it reaches the core's registers, so the core still runs normally at
edges E0 and E0 + 1: strobes sampled there are taken by the usual rules and outputs due there
are delivered. From edge E0 + 2 the core is in reset. Let E1 be the first ``core_clk`` edge at
which ``core_rst_n`` is sampled high. The internal core reset is held until edge E1 + 65, so the
first strobe that can be taken is the one sampled at edge E1 + 66. While the core is in reset:

- carrier strobes are ignored, and nothing is counted or flagged;
- the output registers hold zero and ``bas_valid`` is 0;
- samples in flight are discarded;
- the sample counter, phase accumulators, delay-line fill count, STATUS, SWAP_SAMPLE, the frame
  slot and the active configuration are cleared (every multiply slot idle, term selects 0,
  term conjugate bits 0 in revision 1.1, delay 0, frequency words 0);
- an armed swap is cancelled without setting DONE or CANCELLED;
- the shadow configuration and the table contents are kept.

A request from the APB side (ARM, CANCEL or an access to a core resource) that is still raised
when the internal core reset ends is not performed. This happens when ``apb_clk`` stops during
the reset. The core takes requests again once the APB side has dropped it, which the APB side
does at its first edges after it sees the flag, so a request is never performed twice.

The APB side learns of a core reset through a flag that the core reset sets asynchronously in
the APB domain, so it is seen even while ``apb_clk`` is stopped. The flag reaches the APB
logic through a two-stage synchronizer. The flag is set just after ``core_clk`` edge E0, so it is
in force from the third ``apb_clk`` edge after E0. An access to a core resource whose setup
phase is sampled after edge E0 + 1 ends with PSLVERR and has no effect. While the flag is set, COMMAND.CORE_READY reads 0, ARMED reads 0, and every access to a core resource (table, STATUS,
SAMPLE_COUNT, SWAP_SAMPLE, ARM, CANCEL), writes to SAMPLE_COUNT and SWAP_SAMPLE included,
completes without wait states with PSLVERR and has no effect. CORE_READY stays 0 until the
internal core reset has ended and returns to 1 at most 9 ``apb_clk`` edges later, counting only
edges that occur. Software must see CORE_READY = 1 before it uses a core resource.

With ``test_mode`` at 1 the core reset's synchronizer is bypassed, and the first strobe that can
be taken after the reset is the one sampled at edge E1 + 64. The start of the reset, at edge
E0 + 2, is the same in both modes.

An APB access to a core resource that is waiting for the core when ``core_rst_n`` falls either
completes with PSLVERR or completes normally with a value that the core held no later than edge
E0 + 1; which of the two is free. A table write in that position may or may not have taken
effect, and it is never performed in part.

APB reset
~~~~~~~~~

Let F0 be the first ``apb_clk`` edge after ``apb_rst_n`` falls. The synchronized reset is
registered twice before it reaches the APB logic, so the APB side still runs normally at edges
F0 and F0 + 1: a transfer that completes at one of them takes effect. From edge F0 + 2 the APB
side is in reset. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from just after
F0 + 1 until the reset ends, and no transfer is taken.

Let F1 be the first ``apb_clk`` edge at which ``apb_rst_n`` is sampled high. An access whose
setup phase is sampled at edge F1 + 4 or later is served normally. An access whose setup phase
is sampled at F1 + 3 or earlier has no effect. It either ends with PSLVERR or is never
answered, so that the master must time it out; which of the two is free. With ``test_mode`` at
1 the APB reset's synchronizer is bypassed, and an access whose setup phase is sampled at edge
F1 + 2 or later is served normally, while one set up earlier has no effect. The start of the
reset, at edge F0 + 2, is the same in both modes.

An APB reset clears the shadow configuration, SWAP_AT and the arm held on the APB side. The core
keeps running on its active configuration. A swap that the core has already accepted (see
`Configuration swap`_) is not cancelled by an APB reset. ARMED reads 1 for it in every access
served after the reset, however many APB resets come, so software cancels it or waits for its
outcome as it would without the reset. An ARM whose transfer completes less than 8 ``apb_clk``
cycles before ``apb_rst_n`` falls, or at edge F0 or F0 + 1, may or may not be accepted by the
core. ARMED tells which to every access whose setup phase is sampled at edge F1 + 4 or later
while ``core_clk`` runs. An access to a core resource that is still waiting for the core at edge
F0 + 2 is dropped. A write in that position may or may not take effect, and is never performed
in part.

Samples
-------

A carrier sample is taken at edge t0 when any ``car{k}_valid`` is sampled high at t0, the core
is out of reset, and no sample was taken at t0 - 1. The carrier mixer must drive the four strobes
equal in every cycle.

- A strobe sampled at the edge right after a taken sample is dropped and sets STATUS.RATE_ERROR.
- When a sample is taken with strobes that differ, the carriers whose strobe is low contribute
  zero and STATUS.STROBE_MISMATCH is set.
- STROBE_MISMATCH is set at edge t0 + 1, and RATE_ERROR at the edge after the one at which the
  dropped strobe is sampled.
- Taken samples are numbered from 0 after each core reset. The number n of a sample is the
  value of SAMPLE_COUNT when it is taken; the counter wraps at 2\ :sup:`32`.

For every taken sample n, the output register is loaded at edge t0 + 21 with the eight output
terms of sample n, and ``bas_valid`` is high for exactly that one cycle. The latency is 21 cycles
for every configuration, delay and gap pattern. Between valid cycles the ``bas`` outputs keep
their last value. At the highest rate a sample is taken every second cycle; at 491.52 MSps the
gaps are two and three cycles.

Arithmetic
----------

Operands and products are 12-bit I and Q with 11 fraction bits. ``round12(x, f)`` takes an
integer x with f fraction bits (f > 11) to 11 fraction bits, rounding half to even, and then
saturates the result to the range -2047 to 2047.

NCO and phasor
~~~~~~~~~~~~~~

Each carrier k has a 32-bit phase. Sample 0 after a core reset has phase 0, and
phase(n) = phase(n-1) + FCW\ :sub:`k`, modulo 2\ :sup:`32`, where FCW\ :sub:`k` is taken
from the configuration of sample n-1.

The table of NCO k has 256 words. Word e holds the cosine in bits 15:0 and the sine in bits
31:16 of the angle e·π/512, as signed 16-bit values with full scale 32767. The table is loaded
by software; the hardware applies it as written. For a phase φ:

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - fields
     - q = φ[31:30], e = φ[29:22], r = φ[21:14] (unsigned)
   * - table word
     - C = word[15:0], S = word[31:16], both signed
   * - correction
     - m = 201·r; dc = (S·m) >>> 23; ds = (C·m) >>> 23 (arithmetic shift, rounding toward minus infinity)
   * - corrected
     - c1 = sat(C - dc), s1 = sat(S + ds), where sat clamps to -32767 to 32767
   * - quadrant
     - q = 0: (c1, s1); q = 1: (-s1, c1); q = 2: (-c1, -s1); q = 3: (s1, -c1)

The result is the phasor p = (p\ :sub:`I`, p\ :sub:`Q`) of sample n. A table write that
completes on APB at least 4 core cycles before t0 of sample n is seen by sample n, and for a
nearer sample the order is free.

Sources
~~~~~~~

For carrier k with input c = (c\ :sub:`I`, c\ :sub:`Q`) (zero when its strobe was low):

- mixed carrier k = round12((c\ :sub:`I`·p\ :sub:`I` - c\ :sub:`Q`·p\ :sub:`Q`, c\ :sub:`I`·p\ :sub:`Q` + c\ :sub:`Q`·p\ :sub:`I`), 30)
- phasor source k = round12(p, 15)

Multiply array
~~~~~~~~~~~~~~

The array has two ranks, A and B, of four complex multipliers each, and computes each sample in
four levels: level 0 is rank A in pass 1, level 1 rank B in pass 1, level 2 rank A in pass 2 and
level 3 rank B in pass 2. Slot s = 4·level + j is multiplier j of that level's rank, so there are
16 slots. Each slot has two operand selects, two conjugate bits, an active bit and a scale
s\ :sub:`x` of 0 to 7.

An operand select picks one of these sources:

.. list-table::
   :header-rows: 1

   * - code
     - source
   * - 0 to 3
     - mixed carrier 0 to 3
   * - 4 to 7
     - phasor source 0 to 3
   * - 8 to 11
     - product of rank A multiplier 0 to 3, as seen at this level
   * - 12 to 15
     - product of rank B multiplier 0 to 3, as seen at this level

With four multipliers per rank every code names a source, so no operand select gives a plain
zero. A source that has no value yet at a level (a product not computed before it) reads zero.

The product of a multiplier as seen at a level is its product at the latest earlier level of its
rank for the same sample, or zero when there is none. So rank A products read 0 at level 0, the
level-0 product at levels 1 and 2, and the level-2 product at level 3. Rank B products read 0 at
levels 0 and 1 and the level-1 product at levels 2 and 3.

An active slot computes, with a and b its operands, a' = conj0 ? (a\ :sub:`I`, -a\ :sub:`Q`) : a
and b' alike, the complex product P = a'·b' with 22 fraction bits, and the slot's product
round12(P·2\ :sup:`sx`, 22). An idle slot's product is zero at levels 0 and 1, and at levels 2
and 3 it is the same multiplier's product at the level before in its rank (level 0 or 1).

Terms and delay
~~~~~~~~~~~~~~~

Each of the eight terms selects one of the sample's 16 slot products with a 4-bit code: code s
gives slot s. For sample n with delay d (0 to 512, from sample n's
configuration), the output is the eight terms of sample n - d when n ≥ d, and zero otherwise,
whichever configuration computed sample n - d. A delay of 0 gives sample n's own terms.

In revision 1.1 term t is (P\ :sub:`I`, -P\ :sub:`Q`) when bit t of TERM_CONJ is set and
(P\ :sub:`I`, P\ :sub:`Q`) otherwise, where P is the selected slot product. Slot products are
saturated to -2047 to 2047, so -P\ :sub:`Q` is exact and nothing is rounded or saturated again.
The conjugation uses the TERM_CONJ of the configuration that selects the term, and it adds no
cycle: the latency stays 21.

Configuration swap
------------------

The configuration is the 16 slot words, TERM_SEL, TERM_CONJ (revision 1.1), FCW0 to FCW3 and
DELAY. Software writes it into
the shadow registers, writes SWAP_AT and then COMMAND.ARM. When the arm reaches the core, the
core copies the shadow and SWAP_AT in one load, so later APB writes and an APB reset cannot
change that swap. The core accepts the arm at a ``core_clk`` edge at most 8 ``apb_clk`` cycles
after the ARM write completes. ARMED reads 1 from the ARM write's completion until the swap ends
with DONE or CANCELLED, and once the core has accepted the arm also across APB resets, so no new
ARM or shadow write is taken before software can read the outcome.

The swap sample S is the first sample, taken at the second ``core_clk`` edge after the
acceptance or later, whose number n satisfies (n - SWAP_AT) mod 2\ :sup:`32` < 2\ :sup:`31`.
Sample S and every later sample use the new configuration in every respect, including the FCW
that moves the phase from S to S + 1 and the delay. Earlier samples finish on the old configuration. When S ≠ SWAP_AT, STATUS.LATE is set.
The phase accumulators and the delay line are not touched by a swap, so the carrier phase is
continuous: phase(S + 1) = phase(S) + FCW\ :sub:`new`.

At edge t0(S) + 21, when sample S leaves the output register, STATUS.DONE is set (with
STATUS.LATE when it applies) and SWAP_SAMPLE takes the value S. ARMED reads 1 until that edge
and 0 within 9 ``apb_clk`` cycles after it. COMMAND.CANCEL withdraws an accepted swap whose sample has
not yet been taken: CANCELLED is set and ARMED reads 0 within 20 ``apb_clk`` cycles after the
later of the CANCEL write's completion and the arm's acceptance. CANCELLED is set before ARMED
reads 0, as DONE is. A CANCEL written before the core has accepted the arm therefore takes
effect once the arm is accepted. If sample S was taken before the cancel reached the core, the
cancel has no effect and the swap completes with DONE. Exactly one of DONE and CANCELLED is set
for every accepted swap that is not ended by a core reset.

These bounds, and the one of CORE_READY in `Core reset`_, count from the first ``apb_clk`` edge
after the event. A read whose setup phase is sampled at the last edge of the bound, or later,
sees the new value. Bounds in ``apb_clk`` cycles count only ``apb_clk`` edges that occur, and
the bounds of 8 and 20 also stretch by the time for which ``core_clk`` is stopped.

APB registers
-------------

The slave is APB3. Addresses are byte addresses of 32-bit words; ``apb_paddr[1:0]`` are ignored.
Registers in the APB domain, COMMAND included, and unmapped addresses complete in the first
access cycle. Core resources insert wait states while the request crosses to ``core_clk`` and
back (at most 12 wait states while ``core_clk`` runs). If ``core_clk`` stops during such
an access, the access waits until it runs again and then completes as it would have, and a read
returns a value that the register held at a core edge between the setup and the completion.
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 in every cycle except the last cycle of
a transfer. The master holds every transfer until ``apb_pready`` is 1, as APB3 requires, except
where this note tells it to time a transfer out. Reserved bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - APB
     - R
     - 0x50494D42
     - block identifier
   * - 0x0004
     - COMMAND
     - APB
     - R/W
     - ARMED 0 (1 while the core holds an accepted swap); CORE_READY 0 only while the core-reset
       flag is set (an APB reset alone leaves it 1)
     - write: [0] ARM, [1] CANCEL; read: [0] ARMED, [1] CORE_READY
   * - 0x0008
     - STATUS
     - core
     - R/W1C
     - 0
     - [0] DONE, [1] CANCELLED, [2] LATE, [3] STROBE_MISMATCH, [4] RATE_ERROR
   * - 0x000C
     - SWAP_AT
     - APB (shadow)
     - R/W
     - 0
     - sample number of the swap
   * - 0x0010
     - SAMPLE_COUNT
     - core
     - R
     - 0
     - number of samples taken since core reset
   * - 0x0014
     - SWAP_SAMPLE
     - core
     - R
     - 0
     - number of the sample at which the last swap took effect
   * - 0x0018
     - DELAY
     - APB (shadow)
     - R/W
     - 0
     - [9:0] alignment delay in samples, 0 to 512
   * - 0x001C
     - TERM_SEL
     - APB (shadow)
     - R/W
     - 0
     - [4t+3:4t] slot code of term t
   * - 0x0020 + 4k
     - FCW0 to FCW3
     - APB (shadow)
     - R/W
     - 0
     - frequency word of carrier k
   * - 0x0040 + 4s
     - SLOT0 to SLOT15
     - APB (shadow)
     - R/W
     - 0
     - [3:0] SRC0, [4] CONJ0, [11:8] SRC1, [12] CONJ1, [18:16] SCALE, [24] ACTIVE
   * - 0x0080
     - TERM_CONJ (revision 1.1)
     - APB (shadow)
     - R/W
     - 0
     - [t] conjugate term t, for t = 0 to 7; bits 31:8 are reserved
   * - 0x1000 + 0x400k + 4e
     - TABLE k, word e
     - core
     - R/W
     - kept
     - [15:0] cosine, [31:16] sine

Errors
~~~~~~

Each of these ends with PSLVERR and has no effect. A read that ends with PSLVERR returns 0.

- an address that is not in the map;
- a write to ID, SAMPLE_COUNT or SWAP_SAMPLE;
- a write to a shadow register (TERM_CONJ included, in revision 1.1) or SWAP_AT while ARMED reads
  1;
- a write to DELAY whose bits 9:0 hold a value above 512 (bits 31:10 are reserved);
- a COMMAND write with both ARM and CANCEL set, or ARM while ARMED reads 1;
- any access to a core resource while CORE_READY is 0.

While CORE_READY is 1, a write to SAMPLE_COUNT or SWAP_SAMPLE may end with or without wait
states. A read of STATUS, SAMPLE_COUNT or SWAP_SAMPLE returns the value that the register held in
some ``core_clk`` cycle between the access's setup and its completion. Each rule above on ARMED
takes the value that a COMMAND read set up at the same edge returns. CANCEL while ARMED is 0 and
CORE_READY is 1 completes without error and has no effect. A COMMAND write with neither
bit set has no effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write against the NCO's own lookup
     - APB takes a cycle in which no accumulator moves and never delays a phasor; visibility as in `NCO and phasor`_
   * - APB table read and write
     - served one at a time in APB order; a read after a write returns the new word
   * - shadow or SWAP_AT write while armed
     - PSLVERR, no effect
   * - ARM while armed
     - PSLVERR, no effect
   * - CANCEL racing the swap sample
     - either DONE or CANCELLED, never both; SWAP_SAMPLE and STATUS say which
   * - ARM or shadow write after an APB reset, while a swap accepted before it is on its way
     - ARMED reads 1, so PSLVERR and no effect
   * - CANCEL after an APB reset, while a swap accepted before it is on its way
     - as without the reset: CANCELLED if its sample S has not been taken, otherwise DONE
   * - APB reset, or a second one, while an ARM waits for the core's acceptance
     - accepted or not; ARMED says which from edge F1 + 4, and an accepted swap is cancelled or
       completes as above
   * - APB reset just after a CANCEL
     - as without the reset while ``core_clk`` runs; if ``core_clk`` is stopped from the CANCEL's
       completion to edge F0 + 2, the cancel may be lost, ARMED says which from edge F1 + 4, and
       a new CANCEL reaches a swap that is still held
   * - shadow write while the core-reset flag is set
     - performed, because ARMED reads 0
   * - request still raised when a core reset ends (``apb_clk`` stopped)
     - not performed; the core waits until the APB side has dropped it
   * - STATUS bit set by the core in the cycle in which software clears it
     - the set wins and the bit reads 1
   * - core resource accessed while the core is in reset
     - PSLVERR at once, no effect
   * - APB access in the first cycle after the APB reset
     - served when its setup phase is at edge F1 + 4 or later (F1 + 2 with ``test_mode`` at 1)
   * - sample in the first cycle after the core reset
     - the strobe sampled at edge E1 + 66 is taken as sample 0 with phase 0 (E1 + 64 with
       ``test_mode`` at 1)
   * - strobes one cycle apart
     - the second is dropped, RATE_ERROR is set
   * - unequal strobes
     - the sample is taken, low carriers give zero, STROBE_MISMATCH is set
   * - delay change at the swap
     - sample S and later use the new delay; output n is the terms of n - d\ :sub:`new`
