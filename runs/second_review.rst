Reset stages and the second review's cases
==========================================

A second read of the plan gave three cases (rows R1 to R3 of the design review table). R1 and R3
already held in the design, and the bench now shows both. R2 did not, and it changed the RTL
after the freeze (commit d44ba2b). The outline stayed as frozen.

Reset stages
------------

The new netlist check (``make reset-stages``) walks the netlist from each reset synchronizer's
output and from the first register behind it, and fails on any endpoint other than the two
plain registers. On the netlist synthesized from the previous RTL (commit 512c8ae) it failed:

.. code-block:: text

   FAIL  core synchronizer reaches u_core_reset.reset$_DFF_P_ D
   FAIL  core synchronizer reaches u_core_reset.stretch[0]$_DFFE_PP_ D
   FAIL  APB synchronizer reaches port apb_prdata[22]
   FAIL  APB synchronizer reaches 514 more
   RESET STAGES FAIL: 533 endpoints

The core had one register between its synchronizer and the reset tree. The APB side had none,
and its synchronizer output reached 467 register inputs, 23 clock gate enables and 34 output
ports. Each domain now registers the output twice (``released_q`` and ``reset`` in the core,
``reset_stages`` on the APB side), and the check passes on the synthesized and final netlists.
Its own test skips the APB side's first register in a copy of the netlist and sees it fail.

The core is in reset from E0 + 2 and the APB side from F0 + 2. The stretch count went from 63 to
62, so the core still releases at E1 + 65. The APB side serves accesses from F1 + 4 (F1 + 2 with
``test_mode`` at 1). The bench was moved to these edges and sweeps them on both sides.

Clock tree
----------

The first layout of the new netlist stopped at the clock tree stage:

.. code-block:: text

   core_clk  registers slow late  pins  7102  mean  243.8  min  227.9  max  285.6 ps  spread  57.7 ps
   Error: 8_cts.tcl, 251 core_clk: registers' clock arrivals spread over 57.7 ps, above the limit of 40.0 ps

The latest registers were all in the north-east, under one branch at height 3. Five of the six
delay-line memory buffers had joined that branch, because it was the nearest one for each of
them. The stage now joins each memory buffer to the nearest branch that no other memory uses.
The spread fell to 38.5 ps, and the layout routed with 0 router violations.

Sign-off
--------

Run ``signoff-5``: ``make signoff SIGNOFF_FLAGS=--record`` on commit 35a57c5, with 8 cores, in
17 minutes.

.. code-block:: text

   PASS  bench        15 of 15    PASS  slack        42 of 42    PASS  mutants      2 of 2
   PASS  crossings    9 of 9      PASS  clocks       16 of 16    PASS  rtl          7 of 7
   SIGNOFF PASS pimb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - setup slack, worst
     - +35.2 ps
     - +38.4 ps (mixer 0, ``wait_i`` to ``cross_ii``)
   * - hold slack, worst
     - +5.7 ps
     - +4.0 ps (FF, table write data into NCO 3's memory, an estimate)
   * - synthesized cells
     - 48,195
     - 48,564
   * - cells after routing (taps, fill and memories aside)
     - 56,344
     - 56,646
   * - SLVT share
     - 17.1%
     - 16.7%
   * - power, IR drop VDD and VSS
     - 83.6 mW, 2.25%, 2.29%
     - 83.7 mW, 2.24%, 2.21%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor 19 as before)
   * - coverage
     - 100% lines, 99.5% branches
     - 100% of 518 lines, 202 of 203 branches

The own checks passed after it, each with its bad-input test: floorplan and scan targets, scan
shift through all 16 chains (chain 15 on ``apb_clk`` now holds 520 flops), outputs known after
reset, SLVT share and the reset stages.

What the run did not show:

- Metastability itself is not simulated. The reset-stage check shows the structure, and the
  bench shows the edges.
- Two chains end on registers that take the asynchronous reset (chain 15 on
  ``u_apb.reset_stages[0]``, chain 4 on ``u_core_reset.flag_set``). ``crossings`` passed and
  the scan output is read only while shifting, so they were left as stitched.
- The bench never saw a read waiting at a core reset return the count that includes a strobe at
  E0 + 1, which only such a read could show. Every read in that sweep ended with PSLVERR or was
  answered before E0.
- Of the outcomes the interface note leaves free, both ARMs at F0 and F0 + 1 were accepted and
  the SAMPLE_COUNT read at an APB reset was cut, so the other branches were not exercised.

Runs ``signoff-6`` and ``signoff-7`` repeated the whole sign-off after the bench gained the
stages of the record Other draws of mutants and DRC windows (commits c3f6b16 and d440ea7). Both
gave SIGNOFF PASS with the figures above, and the own checks passed after each.
