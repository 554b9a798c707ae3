Crossbar transfers on the signed-off layout
===========================================

The two-pass schedule fixes every crossbar transfer, from a product register of one rank through
the other rank's operand crossbar to its operand register, at one cycle, and the statement of work
asks for these paths to close with no multicycle or false-path exception. This record shows that
they do on the final layout, route-5, as the whole sign-off of run signoff-9 timed it. The
search below is run crossbar-1.

How it was made
---------------

``scripts/crossbar_paths.tcl`` reads the sign-off's own timing session for ``func`` at SS: the
libraries that its ``sta.tcl`` names, its database of the route-5 DEF (SHA-256 ``437b97c3...``),
its SS parasitics and the constraints as it resolved them (``effective.sdc``), with propagated
clocks and on-chip variation. The outputs of signoff-9 were copied out of the sign-off's folder
first, and the script was run on the copy with 4 threads::

   CROSSBAR_SIGNOFF=<copy of build/signoff/pimb> CROSSBAR_OUT=<folder> THREADS=4 \
      openroad -exit -no_splash -threads 4 scripts/crossbar_paths.tcl

The session gives the same worst slacks for the whole design as the sign-off's slack check,
+35.8 ps for setup and +32.8 ps for hold at SS, so it times the layout as the sign-off did.

The script finds the product registers of both ranks (``product_i`` and ``product_q``), the
product holds that the crossbars read at levels 2 and 3 (``g_level0_hold`` and ``g_level1_hold``)
and the operand registers (``a_i``, ``a_q``, ``b_i``, ``b_q`` of every multiplier). For each
transfer it searches every endpoint that the sources reach, in setup and in hold. It counts the
paths that end under a max-delay exception or without a clock check, and the periods between the
launch edge and the capture edge of each setup check.

Results
-------

.. list-table::
   :header-rows: 1

   * - transfer
     - operand bits reached
     - worst setup (ps)
     - worst hold (ps)
     - capture edge
     - paths under an exception
   * - rank A products, crossbar B, rank B operands
     - 192 of 192
     - +574.4
     - +126.6
     - next edge
     - 0
   * - rank B products, crossbar A, rank A operands
     - 192 of 192
     - +537.0
     - +145.8
     - next edge
     - 0
   * - level 0 product holds, crossbar A, rank A operands
     - 192 of 192
     - +581.1
     - +121.7
     - next edge
     - 0
   * - level 1 product holds, crossbar B, rank B operands
     - 192 of 192
     - +560.4
     - +125.8
     - next edge
     - 0

The worst five endpoints of each live transfer, at SS:

.. list-table::
   :header-rows: 1

   * - product register
     - operand register
     - setup slack (ps)
   * - ``u_rank_b.g_multiplier[2].product_i[2]``
     - ``u_rank_a.g_multiplier[1].b_i[2]``
     - +537.0
   * - ``u_rank_b.g_multiplier[2].product_i[2]``
     - ``u_rank_a.g_multiplier[0].a_i[2]``
     - +538.2
   * - ``u_rank_b.g_multiplier[3].product_q[6]``
     - ``u_rank_a.g_multiplier[0].b_q[6]``
     - +539.2
   * - ``u_rank_b.g_multiplier[3].product_q[6]``
     - ``u_rank_a.g_multiplier[1].b_q[6]``
     - +539.2
   * - ``u_rank_b.g_multiplier[2].product_i[7]``
     - ``u_rank_a.g_multiplier[0].a_i[7]``
     - +541.8
   * - ``u_rank_a.g_multiplier[3].product_i[4]``
     - ``u_rank_b.g_multiplier[1].a_i[4]``
     - +574.4
   * - ``u_rank_a.g_multiplier[1].product_q[9]``
     - ``u_rank_b.g_multiplier[2].a_q[9]``
     - +586.1
   * - ``u_rank_a.g_multiplier[1].product_q[9]``
     - ``u_rank_b.g_multiplier[2].b_q[9]``
     - +586.3
   * - ``u_rank_a.g_multiplier[1].product_q[9]``
     - ``u_rank_b.g_multiplier[0].a_q[9]``
     - +589.7
   * - ``u_rank_a.g_multiplier[0].product_q[2]``
     - ``u_rank_b.g_multiplier[0].b_q[2]``
     - +590.5

The names leave out the prefix ``u_datapath.``, the ``u_multiplier.`` level and the cell suffix.
The worst of them, as the timer reports it:

.. code-block:: text

   Startpoint: u_datapath.u_rank_b.g_multiplier[2].u_multiplier.product_i[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_datapath.u_rank_a.g_multiplier[1].u_multiplier.b_i[2]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock core_clk (rise edge)
                         245.8  245.8   clock network delay (propagated)
                   24.5    0.0  245.8 ^ u_datapath.u_rank_b.g_multiplier[2].u_multiplier.product_i[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4   12.0  157.5  125.9  371.7 ^ u_datapath.u_rank_b.g_multiplier[2].u_multiplier.product_i[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       16   13.9  100.1   78.1  449.7 v rebuffer230/Y (INVx2_ASAP7_75t_L)
        1    0.5   18.6   62.3  512.0 v u_datapath.u_rank_a.g_multiplier[1].u_multiplier._3736_/Y (AO332x1_ASAP7_75t_L)
        1    9.1   96.7   94.9  607.0 v u_datapath.u_rank_a.g_multiplier[1].u_multiplier._3789_/Y (OR5x1_ASAP7_75t_L)
                   97.5    5.3  612.3 v u_datapath.u_rank_a.g_multiplier[1].u_multiplier.b_i[2]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
                                612.3   data arrival time

                        1000.0 1000.0   clock core_clk (rise edge)
                         197.3 1197.3   clock network delay (propagated)
                         -30.0 1167.3   clock uncertainty
                           8.8 1176.2   clock reconvergence pessimism
                               1176.2 ^ u_datapath.u_rank_a.g_multiplier[1].u_multiplier.b_i[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                         -26.9 1149.3   library setup time
                               1149.3   data required time
   -------------------------------------------------------------------------
                               1149.3   data required time
                               -612.3   data arrival time
   -------------------------------------------------------------------------
                                537.0   slack (MET)

The crossbar adds three gates after the product register: an inverter that buffers the product
bit to its 16 loads, the AND-OR gate of the select and the last OR of the tree. The data path takes
367 ps of the 1,000 ps cycle, and the capture edge is the next ``core_clk`` edge.

Timing exceptions
-----------------

These are all the path exceptions of the three modes, as the sign-off resolved them. The TT and
FF sessions hold the same lines as SS. No mode has a ``set_multicycle_path`` or a
``set_min_delay``.

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - from
     - to
     - reason in the constraints
   * - func, shift, capture
     - ``set_max_delay -ignore_clock_latency 2 ns``
     - clock ``core_clk``
     - clock ``apb_clk``
     - crossings pass synchronizers or are qualified, and the bound limits their skew
   * - func, shift, capture
     - ``set_max_delay -ignore_clock_latency 2 ns``
     - clock ``apb_clk``
     - clock ``core_clk``
     - as above
   * - func, shift, capture
     - ``set_false_path -hold``
     - clock ``core_clk``
     - clock ``apb_clk``
     - the clocks are asynchronous (func), a scan flop captures nothing on a crossing (shift), a
       capture cycle pulses one clock (capture)
   * - func, shift, capture
     - ``set_false_path -hold``
     - clock ``apb_clk``
     - clock ``core_clk``
     - as above
   * - func
     - ``set_max_delay -ignore_clock_latency 2 ns``
     - ports ``core_rst_n``, ``apb_rst_n``
     - ``SETN`` and ``RESETN`` of ``u_core_reset.u_sync.meta``, ``u_core_reset.u_sync.release_n``,
       ``u_apb_reset.meta``, ``u_apb_reset.release_n`` and ``u_apb.u_core_flag.flag``
     - the resets assert asynchronously at the clear pins, so that arrival is bounded
   * - func
     - ``set_false_path -hold``
     - ports ``core_rst_n``, ``apb_rst_n``
     - the same ten clear pins
     - the synchronizers release the resets on their own clock

That makes 6 exceptions in ``func`` and 4 each in ``shift`` and ``capture``. The record figure of
19 exceptions in ``runs/signoff.csv`` also counts the five ``set_case_analysis`` commands (one in
``func``, two each in ``shift`` and ``capture``), which the sign-off's session lists with them.

Conclusion
----------

Every exception names either a pair of different clocks or the two reset ports with the clear
pins of the reset synchronizers and the core-reset flag. A crossbar transfer starts and ends on
``core_clk`` registers with data pins, so none of them can cover it, and the search confirms it:
every one of the 384 operand register bits is reached from the product registers and the product
holds, every path is a setup check at the next ``core_clk`` edge, and none ends under a bound. The
crossbar transfers are single-cycle paths with no exception, with at least +537.0 ps of setup
slack at SS.

Not run: the same search at FF for hold, and in ``shift`` and ``capture``. The sign-off's hold at
FF, +13.9 ps over the whole design, covers these paths, and in the two test modes they run at
10 ns.
