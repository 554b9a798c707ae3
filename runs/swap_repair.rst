Swap-control repair
===================

Two faults in the APB end of the configuration swap were found in every configuration built from
the sources of releases 1.0 to 3.0 and of the respin's layout low-2 (design review rows W1 and
W2):

- After an APB reset, ARMED read 0 for a swap that the core had accepted before it. A new ARM
  then waited in the core until that swap's sample had left the output register, a CANCEL did not
  reach the earlier swap, and with the carriers stopped the shadow stayed refused until a core
  reset. In ``pimb_swap_control`` the acceptance needed the core's armed state to be clear and the
  cancel needed ``arm_seen``, which the APB reset cleared through the ARM level; in ``pimb_apb``
  the APB reset cleared ``armed`` and nothing showed the swap that the core still held.
- A write to a shadow register or SWAP_AT set up at the third ``apb_clk`` edge after E0 of a core
  reset ended with PSLVERR, because the error term tested the raw ``armed`` register, which the
  core-reset flag clears one edge after COMMAND starts to read ARMED as 0.

Repair
------

``eco/swap_rtl.patch`` changes three files of the revision 1.1 copy. ``pimb_swap_control`` brings
the core's armed state out as ``swap_held``, and its cancel no longer needs ``arm_seen``.
``pimb_apb`` synchronizes that state into ``apb_clk`` with a new ``pimb_sync`` (``u_held_sync``,
no reset, so an APB reset does not hide it) and reads ARMED as the APB arm or the held swap,
while the core-reset flag is clear. COMMAND, the shadow and SWAP_AT write errors, the ARM error
and the CANCEL request all take that one value. The CANCEL request is cleared only once neither
the APB arm nor the held swap is left, and the flag clear waits for the held swap to clear too.
``pimb.sv`` joins the two. The synchronized state is a handshake crossing in
``signoff/pimb_eco.toml``, ``pimb_compact.toml``, ``pimb_fast.toml`` and ``pimb_low.toml``
(``u_swap.core_armed``).

Bench
-----

``eco/swap_bench.patch`` adds three tests and brings ``test=apb_reset`` in line with the repaired
behaviour: ``armed_across_apb_reset`` (the first fault's sequence with the carriers at full rate),
``armed_with_idle_carriers`` (the same with the carriers stopped before the APB reset) and
``armed_at_core_flag`` (the second fault's write at the flag's first edge, at several clock
phases). The sign-off runs the three as ``test=armed_state``, the copy's twelfth bench run.
``make swap-bench-faults`` runs them and ``test=apb_reset`` on the copy with and without
``eco/swap_rtl.patch``:

.. list-table::
   :header-rows: 1

   * - test
     - without the repair
     - with it
   * - ``armed_across_apb_reset``
     - fail, 147 errors
     - pass
   * - ``armed_with_idle_carriers``
     - fail, 123 errors
     - pass
   * - ``armed_at_core_flag``
     - fail, 48 errors
     - pass
   * - ``apb_reset``
     - fail, 364 errors
     - pass
   * - ``armed_state`` (the three together)
     - fail, 32,588 errors
     - pass

``make test-eco``, ``test-fast`` and ``test-low`` passed with the new bench (mutants 29 of 30 and
20 of 20 on each copy). The speed grade's bench-fault count of ``test=apb_reset`` at 0.909 ns
without the period correction is 11 with the new bench (19 before), and ``fast/bench.mk`` expects
11. Three weaknesses remain: no run reaches an ARM that the core has not yet accepted when an APB
reset comes; a CANCEL set up just before an APB reset is checked to end in either outcome; and the
count of 364 without the repair depends on the bench's timing.

Layouts
-------

The repair changes the synthesized netlist of every configuration that carries it, so each was
laid out again by its own settings.

Revision 1.1 by ECO. A functional ECO on release 1.1's routed database, as eco-10 was made, was
tried first and left: 8,475 of the 10,252 mixer cells that both netlists name differ in type, and
the register comparison could not decide the mixers. ABC's proof of batch 11 of 64 compare points
of ``g_mixer[3]`` ran over 20 minutes without an answer, and ``cec``, ``dcec`` and ``dprove``
each ran out of their 200 s. Revision 1.1 is now laid out by the release 1.0 stages in
``build/eco`` with ``flow/eco.tcl``.

eco-11, first build. The tree stage stopped at the skew limit of 40 ps, since the tree builder
spread the core tree over 47.7 ps at SS, with the bank and mixer registers early and rank B and
the delay-line read late. ``flow/eco.tcl`` takes the speed grade's limit of 70 ps with that
reason. The layout then reached the final stage at +28.1 ps setup at SS and +15.3 ps hold at FF in
the flow, with no router violation.

fast-2 and low-3, first builds. Both ended the first global route one or two tracks over the
adjusted capacity on five and six gcell edges between x = 115.14 and 115.71 um, in the column of
the M5 strap at x = 115.56 um through the multiplier array. Global placement takes a routability
target from the settings (default empty, the placer's own, so route-5 and compact-3 stay as they
are); ``flow/fast.tcl``, ``flow/low.tcl`` and ``flow/eco.tcl`` set 0.9, and every route of the
stage then ended with no overflow.

fast-2 to fast-3. signoff-fast-3 on fast-2 passed, but its hold at FF was +7.5 ps, under the
speed grade's target of +10 ps, on scan input paths. The sign-off times those ports' budgets
from another register at the mean arrival than the flow does and read them 5.7 ps worse. fast-3
raises the route hold margin from 16 to 17 ps: its slack run read +25.7 ps setup at SS and
+11.1 ps hold at FF, with 7,358 hold cells, 61,178 cells and 8,619.5 um2.

Sign-off
--------

Every run used 8 threads. eco-11, compact-3 and low-3 come from the sources, flow and settings of
commit bf32c72, fast-3 from those of 5c81993.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - setup at SS
     - hold at SS, TT, FF
     - power, IR drop
     - rtl points on random cycles
   * - signoff-eco-7
     - eco-11 (58,765 cells)
     - SIGNOFF PASS, 29 checks
     - +32.8 ps
     - +36.9, +22.4, +14.1 ps
     - 83.1 mW, 2.25 %
     - 1,184 of 23,802
   * - signoff-compact-6
     - compact-3 (56,662 cells)
     - SIGNOFF PASS, 29 checks
     - +39.1 ps
     - +32.7, +20.6, +11.5 ps
     - 83.0 mW, 2.02 %
     - 1,185 of 23,802
   * - signoff-fast-5
     - fast-3
     - SIGNOFF PASS, 29 checks
     - +25.7 ps
     - +11.1 ps at FF
     - 91.6 mW, 2.46 %
     - as recorded
   * - signoff-low-3
     - low-3 (59,276 cells, 8,518.8 um2)
     - SIGNOFF PASS, 29 checks
     - +28.1 ps
     - +29.6, +21.7, +14.3 ps
     - 65.7 mW, 1.28 %
     - 1,188 of 23,820

signoff-low-3's APB-to-core crossings had 1.58 ns to spare on the nearest, and
``make own-checks-low`` passed every check. signoff-eco-7 read a core tree skew of 47.8 ps and an
insertion delay of 201.2 ps at SS.

Logs lost with a machine
------------------------

The machine that ran signoff-eco-7, signoff-compact-6 and signoff-fast-4 (fast-3, with
``--record``) was replaced before their own checks and signoff-fast-4's verdict had been read;
the figures of signoff-eco-7 and signoff-compact-6 above had been read, and signoff-fast-4's
recorded figures are those in ``runs/signoff.csv``. On the new machine a build of commit 5c81993
rebuilt eco-11 (final DEF ``d4387d37...``), compact-3 (``8fffbffe...``) and fast-3
(``f7bf32ee...``) bit for bit. signoff-fast-5 is the speed grade's whole sign-off again, with
``--record``. ``make own-checks-eco`` and ``own-checks-compact`` ran on the rebuilt layouts:
every check passed, each with its bad-input test, but the views check of eco-11, which
needs the sign-off's timing folder of signoff-eco-7. The views check and the crossbar transfers of
compact-3 ran after a second whole sign-off, signoff-compact-7 (SIGNOFF PASS, 29 checks), whose
own checks all passed; its layout measures stopped because release 1.0's layout was not built on
that machine. signoff-fast-5 gave SIGNOFF PASS, 29 checks, and ``make own-checks-fast`` passed
every check. CI (``.ci/run``) on a clean clone of commit ab42463 passed every step in 44 minutes.
