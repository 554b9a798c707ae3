Closure in func, shift and capture
==================================

Run route-5 is the layout that closes the block for the chip, and run signoff-9 its whole
sign-off, with ``--record``, on commit e65410b. It ends **SIGNOFF PASS** with 29 checks passed
and ``signoff/pending`` empty. Run signoff-8 on the same layout, before the views were listed
under ``[[rebuilt]]``, gave the same figures and failed only the record, whose figures had moved.
The layout is the same bit for bit after the later stage changes (the final DEF's SHA-256 begins
437b97c3).

What changed
------------

- **Capture timed.** Mode ``capture`` (``test_mode`` 1, ``scan_en`` 0, both clocks at 10 ns) has
  its own constraints, with the resets as inputs that the tester pulses and no exception on them.
  Timed with them, route-4 missed removal at the four synchronizer clear pins by up to 40 ps
  (``core_rst_n`` -39.8 ps at SS, -30.7 ps at FF). The flow now times ``capture`` in scenes of
  its own beside ``func`` from the clock tree on, so every repair sees it. The reset crossings
  cover ``func`` and ``shift``, and an entry of scheme other takes the bypass in ``capture``.
- **Hold margin.** The repairs aimed at 10, 5 and 3 ps after the tree, at global route and after
  routing. They now aim at 12, 15 and 13 ps. During the repair after the tree the memory clock
  pins take 23 ps of extra hold uncertainty, so the memory inputs get 35 ps and their buffers
  are placed before routing. The routed repair now touches none of them.
- **Global route.** The stage removes old congestion reports, and each of its two whole routes
  must end without one. The placer swells cells where routes crowd.

Hold by endpoint class
----------------------

Worst early slack of each class over every mode and corner, from the sign-off's timing tables
(``scripts/hold_classes.py``), in ps. Removal was not timed on route-4, where the reset pins had
a hold exception in ``func`` and were held constant in ``shift``.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-7, route-4
     - signoff-9, route-5
     - worst endpoint on route-5
   * - memory inputs
     - +4.0 (func, FF)
     - +29.4 (all modes, FF)
     - ``u_datapath.g_nco[3].u_nco.u_table.u_ram/wd_in[13]``
   * - register to register
     - +6.6 (func and shift, FF)
     - +13.9 (all modes, FF)
     - ``u_datapath.g_nco[2].u_nco.fcw[8]`` scan input
   * - input ports
     - +8.3 (func and shift, FF)
     - +15.7 (all modes, FF)
     - ``u_apb.u_access.q[0]`` from ``apb_pwdata[0]``
   * - output ports
     - +37.6 (func and shift, FF)
     - +38.4 (all modes, FF)
     - ``bas3_i[5]``
   * - reset removal
     - not timed
     - +20.1 (capture, FF)
     - ``u_apb_reset.release_n`` from ``apb_rst_n``

Every mode and corner now holds at least +13.9 ps, above the +10 ps target. The worst hold path
is a scan hop between two NCO configuration registers 1.6 um apart. Setup at SS fell from
+38.4 ps to +35.8 ps, above the +25 ps floor.

Worst paths of signoff-9
------------------------

.. code-block:: text

   setup/func/SS        +35.8 ps  u_datapath.g_nco[1].u_nco.slope[4] to u_datapath.g_nco[1].u_nco.phasor_q[1]/D
   hold/func/FF         +13.9 ps  u_datapath.g_nco[2].u_nco.fcw[6] to u_datapath.g_nco[2].u_nco.fcw[8]/SI
   output_setup/func/SS +294.9 ps u_delay_line.u_output.q[0] to bas0_i[0]
   setup/shift/SS       +1803.3 ps u_apb.u_term_sel.q[29] to u_swap.u_pending.q[381]/D
   hold/shift/FF        +13.9 ps  u_datapath.g_nco[2].u_nco.fcw[6] to u_datapath.g_nco[2].u_nco.fcw[8]/SI
   setup/capture/SS     +1803.3 ps u_apb.u_term_sel.q[29] to u_swap.u_pending.q[381]/D
   hold/capture/FF      +13.9 ps  u_datapath.g_nco[2].u_nco.fcw[6] to u_datapath.g_nco[2].u_nco.fcw[8]/SI
   removal/capture/FF   +20.1 ps  apb_rst_n to u_apb_reset.release_n/RESETN
   recovery/capture/SS  +1940.1 ps u_core_reset.flag_set to u_apb.u_core_flag.flag/SETN

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (signoff-7)
     - route-5 (signoff-9)
   * - cells after routing (taps, fill, memories aside)
     - 56,646
     - 60,853
   * - cell area, utilization
     - 8,327.9 um2, 51.1%
     - 8,698.4 um2, 52.4%
   * - hold buffers after the tree, at global route, after routing
     - 4,318, 916, 0 (the routed repair runs only on a miss)
     - 5,882, 2,463, 1,065
   * - tightest global-route area
     - 104%
     - 96%
   * - power at the workload (TT), static IR drop
     - 83.7 mW, 2.24% VDD, 2.21% VSS
     - 84.8 mW, 2.25% VDD, 2.24% VSS
   * - SLVT share (``make vt-share``)
     - 16.7%
     - 14.9%

The routed repair still adds about a thousand hold buffers, on scan hops and scan inputs whose
hold the global-route estimate read up to 12 ps better than the extracted wires. It is the
scripted ECO stage on the routed database and ends with no router violation.

Global-route overflow
---------------------

The README of route-4 stated 3 tracks of overflow on 3 gcell edges. That figure was the router's
line after its third extra iteration. The fourth ended without overflow, and the final congestion
table of that run shows none on any layer. The congestion report in the build folder, with two
edges in the rank A multiplier array at (104.3, 47.9) to (104.9, 49.0) um, came from a run of
the first layout and had never been removed, because the router writes that file only for a
route that ends with overflow. A trial also showed that the router accepts a route over the
adjusted capacity where free tracks remain (162,445 such edges with nine tenths of every layer
held back) and reports it only in that file.

On route-5 both whole routes of the stage end without a congestion report, and the stage stops
if either leaves one (``make route-guard-test`` shows the check refusing a crowded route). The
first routes of the stage overflowed by 14,433 tracks before the router's own iterations cleared
them, against 13,637 on route-4, and the tightest area fell from 104% to 96% of what detailed
routing can fill.

What the command left out
-------------------------

- Paths through the memories rest on their typical-only views, and the memories' power on the
  specification's estimate, so slack there, power and IR drop are estimates.
- DRC ran on 62 of the die's 308 windows, and 18,923 markers in 15 rules that stock blocks also
  break are not judged. LVS traced metal and vias to the cells' pins, because ASAP7 has no LVS
  deck.
- The rtl check left 1,184 of 23,724 compare points on 20,000 random cycles.
- The crossing check did not search ``shift``, and took other/core_rst_n (the bypass in
  ``capture``) and other/u_core_reset.flag_set on their reasons.
- Mutants 4 and 21 were set aside by the command's rule and redrawn. Survivor 19 of the default
  draw remains, and ``make mutant-proofs`` proves that it changes no output.
- One RC set serves both the slow and the fast corner. Power is at TT, without glitches.
