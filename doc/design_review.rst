Galaxite-PIMB design review
===========================

The architecture plan was reviewed by reading alone, before any design work, from the statement
of work and the plan only. Three independent reads (ordinary operation, limits and mode changes,
budgets) worked concrete cases step by step, recomputed the budgets and reported only faults that
could be shown with a failing case. The plan was then fixed as
listed, and the specification carries the fixes. Runs named ``test=...`` are testbench runs of
the sign-off bench check, and the other runs are those of the run records.

Rows P1 to P15 are changes that the design makes against the reviewed plan. They are listed here
so that the next review sees them. Rows R1 to R3 are cases from a second read of the plan, again by
reading alone, each of which held for the plan. Each was then run on the design as built. Rows
S1 to S4 are findings against the signed-off block of route-4 that closure for the chip had to
answer. Rows C1 to C5 are the findings against the plan of revision 1.1, term
conjugation by functional ECO, each with the run or test of the ECO that covers it. Rows D1 to D5 are the
findings against the plan of the compact derivative (release 2.0), each with the run or check of
the derivative that covers it. Rows F1 to F3 are the findings against the plan of the speed grade
(release 3.0), signed off as ``pimb-fast``, each with the run or check that covers it. The plan
numbers them S1 to S3; they are F1 to F3 here, in the same order, because rows S1 to S4 above
came first. Rows L1 to L5 are the findings against the plan of the low-power respin (release
4.0), whose sign-off configuration is ``pimb-low``, each with the run or check that covers it.
Rows W1 and W2 are faults in the APB end of the configuration swap of the built design, found
after releases 1.0 to 3.0 were made, each with its failing case. The swap-control repair mends
both in every configuration from revision 1.1 on, and its bench runs cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - O1
     - Samples two cycles apart. The accumulator moves on the registered strobe and the table is
       read after it, so phasor n arrives after mixer stage 1 has taken phasor n - 1. At
       491.52 MSps nearly every sample uses the previous phase.
     - serious
     - The table is addressed with acc + FCW on the edge at which the accumulator moves. Phasor
       n is ready at most one cycle after sample n, and the carrier waits one cycle.
     - ``test=workload``
   * - O2
     - A rank A slot active in pass 1 and idle in pass 2 is read by rank B in pass 2, when its
       product register holds a later sample. Reads of unwritten product registers fail alike.
     - serious
     - Each crossbar input is wired per level to the live register, a hold or zero. An idle
       pass-2 slot passes on its held product. Product registers are never clock-gated.
     - ``test=recipes,seed=1``, ``test=recipes,seed=2``
   * - O3
     - A phase in entry 255 (sine 32767, cosine 201). The correction reaches 32768 and wraps to
       -32768, about once in 860 samples.
     - serious
     - The corrected phasor saturates to plus or minus 32767, and the table's full scale is
       stated.
     - ``test=tables``
   * - O4
     - An off-grid sample loads its sources a cycle late, when the NCO register already holds
       the next phasor.
     - minor
     - The phasor is captured beside the carrier in mixer stage 1.
     - ``test=workload``
   * - O5
     - ``car1_valid`` one cycle behind ``car0_valid``. Carrier 1 is dropped at every sample and
       RATE_ERROR is set.
     - minor
     - Equal strobes are an interface condition. Unequal strobes zero the low carriers and set
       STROBE_MISMATCH.
     - ``test=strobes``
   * - O6
     - A third stage in rank A forces the next odd loop, 9 cycles, and a latency over 24.
     - minor
     - Rank A finishes in two stages, with the rounding constant inside the adder tree. Rank A
       and one crossbar transfer are timed first. Plain products go in stage 1 (682 ps) and the
       signed sums, rounding constant and saturation in stage 2 (about 665 ps). The crossbar
       transfer takes 172 ps of data path and about 440 ps of select path, so the loop of 7 and
       the latency of 21 hold.
     - ``o6-unit``, setup at SS on the routed design in ``route-1``
   * - E1
     - An APB reset in mid-swap clears the shadow while later stages still load from it, which
       gives them zeros or torn words. SWAP_AT can be rewritten while armed.
     - serious
     - The core copies shadow and SWAP_AT into a pending bank in one load when the arm arrives,
       and an accepted swap survives an APB reset. SWAP_AT writes are refused while armed.
     - ``test=apb_reset``, ``test=errors``
   * - E2
     - A 3 ns core reset while armed. The APB side samples every 10 ns and misses it half the
       time, so ARMED sticks or the swap meets a restarted counter.
     - serious
     - The internal core reset is held 64 cycles, and a sticky flag set asynchronously tells the
       APB side, also with ``apb_clk`` stopped.
     - ``test=core_reset``
   * - E3
     - Tables loaded while the carriers are idle after reset. The NCO read only after a move, so
       sample 0 used a phasor read before the load.
     - serious
     - The table is read in every cycle that APB does not take. Write visibility is stated.
     - ``test=tables``
   * - E4
     - Core reset held 50 cycles with no samples. The sample-rate clock gates stay closed and the
       synchronous reset misses the accumulators and the active configuration.
     - serious
     - Each clock gate's enable is ORed with its domain's reset where the gated registers have a
       reset.
     - ``test=core_reset``
   * - E5
     - As O4, seen from the off-grid half of the samples.
     - serious
     - As O4.
     - ``test=workload``
   * - E6
     - NCO timing depended on the raw pin strobe reaching the accumulators.
     - minor
     - Removed by O1.
     - ``test=workload``
   * - E7
     - A swap cannot be withdrawn. ARMED sticks when the carriers stop, and DONE and CANCELLED
       both read as ARMED = 0.
     - minor
     - CANCEL command, and DONE, CANCELLED and LATE status bits.
     - ``test=swap``
   * - E8
     - Delays 513 to 1023 and unused select codes had no defined result.
     - minor
     - Unused select codes give zero. A delay above 512 is refused with PSLVERR.
     - ``test=errors``, ``test=recipes,seed=1``
   * - E9
     - Leaving ``shift`` with handshake state loaded by the chains.
     - minor
     - Both resets are asserted while ``test_mode`` changes.
     - scan shift simulation
   * - E10
     - "Accumulators and delay line are never reset" against a core reset that clears the
       accumulators.
     - minor
     - Read as never by a swap or an APB action. The core reset gives the model a defined start.
     - ``test=core_reset``
   * - B1
     - One more multiplier per rank was priced at 6,000 cells, where the unit figures give about
       9,000. With 6,000 the sizing rule picks 4 and lands about 10 % over 53,000.
     - serious
     - ``MULTS_PER_RANK`` is set from the step measured at the first synthesis. It measured
       41,827 cells at three and 48,921 at four, a step of 7,094 (about 6,050 in the datapath),
       so ``MULTS_PER_RANK`` is 4, 4,079 cells under 53,000. The plan's 9,000 was itself high in
       the crossbars.
     - ``synth-m3``, ``synth-m4``
   * - B2
     - The 3 % IR limit is measured from the block's M7 pins, so the drop in the chip's M8 and
       M9 is not in it.
     - serious
     - None. The statement of work sets 3 % per rail for this macro, which is one level. The
       specification states that the 3 % is the block's own drop and the chip grid is in the
       chip's budget.
     - sign-off ir on the routed layout: 2.25% VDD, 2.29% VSS at 83.6 mW (ir-1, signoff-3)
   * - B3
     - Two-by-two tables with pins facing east. The west column's 150 pins face the east
       column's obstruction.
     - minor
     - A channel of about 10 um between the columns.
     - ``place-4``
   * - P1
     - The plan read the delay line one edge after the term register, although the read address
       depends only on the sample count and the delay. Latency 22.
     - change
     - The delay line is read on the term register's edge (slot 0) and written on the next
       (slot 1). Latency 21, which is 7 + 2L for loop L, and three spare cycles for wire stages.
     - ``test=workload`` (latency_cycles 21), ``test=delays``
   * - P2
     - After a core reset the APB side refuses core resources until its flag clears, which can be
       up to 9 ``apb_clk`` cycles after the core is out of reset. Software could not see when.
     - change
     - COMMAND.CORE_READY. Every access to a core resource ends with PSLVERR while it reads 0.
     - ``test=core_reset``
   * - P3
     - A late swap, or a CANCEL racing the swap sample, leaves software unable to tell which
       sample took the new configuration.
     - change
     - SWAP_SAMPLE holds the number of the swap sample, and STATUS.LATE marks S different from
       SWAP_AT.
     - ``test=swap``
   * - P4
     - The plan gave PSLVERR only for shadow writes while armed and delays above 512. An unmapped
       address, a write to a read-only register, ARM with CANCEL, or a second ARM had no outcome.
     - change
     - Each ends with PSLVERR and no effect, and a read that fails returns 0. CANCEL while not
       armed is not an error.
     - ``test=errors``
   * - P5
     - An ARM written just before an APB reset may be crossing when the reset clears ARMED.
     - change
     - An ARM less than 8 ``apb_clk`` cycles before the reset may or may not be accepted, and is
       never applied in part.
     - ``test=apb_reset``
   * - P6
     - The core sets a STATUS bit in the cycle in which software clears it.
     - change
     - The set wins and the bit reads 1.
     - ``test=strobes``
   * - P7
     - ``core_rst_n`` falls just before edge E0, with a strobe sampled and an output due at E0.
       The synchronized reset is registered once more before it fans out to about 7,600
       registers, so that this net has a whole cycle, and the core still runs normally at E0.
       The first testbench runs expected the core in reset from E0.
     - change
     - The core runs normally at E0 and is in reset from E0 + 1. A strobe sampled at E0 is taken
       and an output due at E0 is delivered.
     - ``test=core_reset``, ``test=delays``, ``test=tables``
   * - P8
     - An access to a core resource starts just after ``core_rst_n`` falls. The flag reaches the
       APB logic through a two-stage synchronizer, so the access can still see CORE_READY = 1,
       and the plan gave it no outcome.
     - change
     - The flag is in force from the third ``apb_clk`` edge after ``core_clk`` edge E0. An access
       that starts earlier may complete normally, and one that is waiting for the core when the
       reset begins ends with PSLVERR or completes with a value held no later than E0 + 1.
     - ``test=core_reset``
   * - P9
     - The plan set DONE when the last stage had switched, which names no edge, so DONE, LATE and
       SWAP_SAMPLE could not be checked against the outputs.
     - change
     - They are set at edge t0(S) + 21, when sample S leaves the output register, and ARMED reads
       0 within 9 ``apb_clk`` cycles after that edge.
     - ``test=swap``
   * - P10
     - A CANCEL written before the core has accepted the arm, or one racing sample S. The plan
       gave neither a bound nor an outcome.
     - change
     - The core accepts an arm within 8 ``apb_clk`` cycles. A CANCEL before that takes effect once
       the arm is accepted, and ARMED reads 0 within 20 ``apb_clk`` cycles after the CANCEL write
       completes. If S was taken before the cancel reached the core, the swap completes with
       DONE. Exactly one of DONE and CANCELLED ends every accepted swap that a core reset does
       not end.
     - ``test=swap``
   * - P11
     - An APB access whose setup phase is sampled at F1 + 1, where F1 is the first ``apb_clk``
       edge at which ``apb_rst_n`` is sampled high. The APB logic is still held by its
       synchronizer at that edge, and the plan gave the access no outcome.
     - change
     - An access is served from a setup phase at F1 + 2. One at F1 + 1 or earlier has no effect
       and either gets no response or ends with PSLVERR, and the order is free.
     - ``test=apb_reset``
   * - P12
     - In ``shift`` run route-1 missed hold on 474 paths from ``apb_clk`` to ``core_clk`` that end
       on data inputs (-87 ps at SS) and removal at 4 synchronizer clear pins (-48 ps). The shift
       constraints lacked the crossing and reset exceptions of the functional ones.
     - change
     - The crossings keep their 2 ns bound in ``shift`` with no hold check, because every scan
       flop takes its scan input. Both resets are held released while the chains shift, which
       keeps the raw resets that ``test_mode`` passes around the synchronizers out of the shift
       paths. Padding was not taken, at about 2,000 hold buffers.
     - ``route-1``, ``route-2``, sign-off slack in ``shift`` at SS, TT and FF
   * - P13
     - Memories stacked directly on one another. The upper memory's lowest pin lies 0.048 um
       above the lower one's M4 obstruction, where no wire reaches it without a spacing fault.
       Run route-1 left 5 M4 spacing markers, one per stack.
     - change
     - Stacked memories stand 0.48 um (ten M4 pitches) apart, and each memory block is 84.5 um
       high.
     - ``route-2``, 0 router violations
   * - P14
     - The plan states what test_mode bypasses but not what the ports show in the capture cycles
       of a scan test. A mutant that breaks the bypass went unseen by the bench.
     - change
     - The interface states the capture behaviour: with test_mode at 1 and scan_en at 0 the
       first strobe after a core reset is taken at E1 + 64 and an APB setup at F1 is served.
     - ``test=core_reset``, ``test=apb_reset``
   * - P15
     - The abstract LEF obstructed the block shape by shape, which left gaps on M1 to M7 that a
       chip router could use over the block.
     - change
     - The abstract obstructs every layer that the block uses over the whole outline.
     - ``make views`` on route-3, integration notes
   * - R1
     - A swap X is pending in the core when ``apb_rst_n`` pulses. The APB reset clears ARMED, and
       software writes configuration Y and arms again. In the plan the core copies Y into the one
       pending bank, so if Y arrives while sample S of X is in the pipeline, the early stages run
       X and the late stages Y, and if Y arrives earlier X is lost without status.
     - serious
     - Already handled in the design. The core keeps the pending bank busy from the copy until
       S has left the output register, after the last stage has loaded from it, and accepts no
       arm before then. Y waits in the core, ARMED reads 1 meanwhile, and X ends with DONE. The
       interface now states this wait, which its 8-cycle acceptance bound did not allow for.
     - ``test=apb_reset``
   * - R2
     - The reset synchronizer's output falls asynchronously. In the plan it feeds synchronous
       resets and clock gate enables directly, so a fall inside a setup window leaves registers,
       gate enables and memory controls partly reset, late or undecided, and timing checks only
       the release. In the design the core's reset had one register after the synchronizer, and
       the APB side had none: its output reached 467 register inputs, 23 clock gate enables and
       34 output ports.
     - serious
     - Fixed. In each domain the synchronizer output passes two plain registers, and only the
       second feeds the logic, gate enables and outputs. The core is in reset from E0 + 2 and
       the APB side from F0 + 2, and APB accesses are served from F1 + 4. A netlist check holds
       the synchronizer outputs to those registers.
     - ``make reset-stages`` on the synthesized and final netlists, ``test=core_reset``,
       ``test=apb_reset``
   * - R3
     - ``apb_clk`` stops with ARM raised and accepted, and ``core_rst_n`` pulses. The core clears
       its side, leaves reset 64 cycles later, finds ARM still raised and would take it as new,
       copy the shadow again and swap before ``apb_clk`` returns. The plan relies on the sticky
       flag, which nothing in the core waits for.
     - serious
     - Already handled in the design. The core comes out of reset with each handshake marked as
       served, so a request still raised is ignored until the APB side drops it, which it does
       once it sees the flag. The interface now states this.
     - ``test=core_reset``
   * - S1
     - The capture cycles of a scan test (``test_mode`` 1, ``scan_en`` 0) were timed in no mode.
       There the reset bypass is live and the functional D paths capture, while ``func`` holds
       ``test_mode`` at 0 and ``shift`` selects the scan inputs. Timed with capture constraints,
       route-4 missed removal at the four synchronizer clear pins by up to 40 ps.
     - serious
     - Fixed. Mode ``capture`` is timed by the sign-off and by the flow's repair, with the
       resets as inputs that the tester pulses. The reset crossings cover ``func`` and ``shift``,
       and an entry of their own takes the bypass in ``capture``.
     - ``route-5``, ``signoff-9``: slack and crossings in ``capture``
   * - S2
     - Worst hold was +4.0 ps (FF, a table memory's write data), and the repair stages aimed at
       3 to 5 ps. The chip times eight blocks flat, where hold inside a block has read 4 to 6 ps
       worse than the block alone, and every path into a memory rests on its typical view.
     - serious
     - Fixed. Repair aims at 12 ps after the tree, 15 ps at global route and 13 ps after
       routing. The memory input pins take 35 ps after the tree, so their buffers are placed
       before routing. Worst hold is now +13.9 ps in every mode, memory inputs +29.4 ps, and
       setup at SS +35.8 ps.
     - ``route-5``, ``signoff-9``, the hold table by endpoint class in the closure record
   * - S3
     - The README stated that global routing ended with 3 tracks of overflow, while the stage's
       comment says that an overflowing route stops it. The route had ended at zero overflow,
       the figure came from the router's third extra iteration, and the congestion report in the
       build folder was left from a run of an earlier layout, because the router writes it only
       for a route that ends in overflow. The incremental routes after repair report no overflow
       of their own.
     - minor
     - Fixed. The stage removes old congestion reports and ends with a whole new route, which
       stops on overflow. The placer swells cells where routes crowd, which took the tightest
       area in the multiplier array from 104% to 96% of what detailed routing can fill.
     - ``route-5``, global-route stage log
   * - S4
     - The README and the run records said that an induction proof run outside the project showed
       that mutant 19 changes no output, and that small formal runs on copies kept in the build
       folder showed the same for survivors 17, 18, 30 and 108. Neither could be run again from
       the checkout.
     - minor
     - Fixed. Each is a scripted proof that rebuilds from committed files and fails on a bad
       input: 18 and 19 at the reset synchronizer by the equivalence check, 17 in two parts
       joined by the datapath's wiring, 30 on the datapath and 108 on the APB slave under the
       rules of an APB3 master. 91 and 93 rest on reasoning, as stated.
     - ``make mutant-proofs``, ``make mutant-proofs-test``
   * - C1
     - New flops hung on the nearest clock gate. Active bits beside the term registers would land
       on the term gate, so an armed TERM_CONJ would act at the next sample instead of at S and
       stay after a CANCEL. Pending bits on the select gate would arrive one swap late, and
       shadow bits on the TERM_SEL gate would load on a TERM_SEL write.
     - serious
     - Fixed. Each new register keeps the clock and gate of the copy's netlist: pending bits on
       the pending bank's gate, active bits on the select gate, shadow bits on a gate of their
       own. The patch stage takes each register's clock from its gate's tree.
     - ECO bench run test=swap, stages "swap of TERM_CONJ alone" (armed 150 samples ahead of
       S, sample for sample, phase probe) and "swap of TERM_CONJ alone, cancelled";
       equivalence of the ECO netlist (pimb-eco, equiv and rtl); register comparison in the
       record Revision 1.1 by functional ECO
   * - C2
     - New ``apb_clk`` shadow flops placed beside the core's pending bank join a core chain.
       Shift timing has no hold check between the clocks, so that hop is never timed, and a
       474-flop chain changes its inversion parity.
     - serious
     - Fixed. ``apb_clk`` flops join chain 15 and ``core_clk`` flops the core chains, at most
       one more on a chain than on another. The chains are traced again on the ECO netlist,
       and their lengths and parities are handed off with the 1.1 views.
     - ``make own-checks-eco`` (scan shift through all 16 chains, the trace refusing a chain on
       both clocks); shift timing in pimb-eco; the chain table in ``views/1.1``
   * - C3
     - A hand-made list of patched cones misses the APB error register. Word 0x20 still decodes
       as unmapped, so every TERM_CONJ access ends with PSLVERR and never loads.
     - serious
     - Fixed. The registers to patch are found by comparing the two synthesized netlists
       register by register. The comparison finds ``u_apb.pslverr_q`` and the eight read data
       bits besides the term Q registers.
     - ``make eco-compare``; equivalence of the ECO netlist with the copy's (pimb-eco, equiv);
       ECO bench run test=errors (TERM_CONJ write, reserved bits and read back, writes while
       armed refused)
   * - C4
     - The frozen placement forbids moving a start cell, while repair may resize cells, which
       moves them.
     - minor
     - Fixed. Start cells are locked and untouchable in the patch and the repair. Repair adds
       buffers and resizes patch cells only. The goal on cells moved is zero.
     - frozen check and goals of pimb-eco
   * - C5
     - The plan's pipeline table gives 22 cycles where release 1.0 measures 21.
     - minor
     - The specification's table has 21, and the conjugation adds no stage.
     - ECO bench run test=workload, FIGURE latency_cycles 21
   * - D1
     - The density budget counts synthesized cells only: 7,000 um2 in about 12,300 um2 of rows,
       57 %. The scan swap adds about 560 um2 and release 1.0 grew to 8,698 um2 routed, so the
       compact rows are about 63 % full placed and 71 % routed, above a placement density of
       0.60, with nothing left to pad the crossbar.
     - serious
     - Fixed. The budget is made on the rows outside the memory blocks, at placement and after
       routing. The memory channels narrow to 4 um and the hold cells are cut to 44 % of
       route-5's area. The derivative places at a density of 0.72, above its placed 63.4 %.
       compact-2 fills its rows to 56.3 % placed and 59.9 % routed.
     - runs fp-block and fp-row (utilization placed and at global route); compact-2 and
       ``make layout-measures``; record Compact derivative
   * - D2
     - Narrowing both south pin groups moves every carrier pin that faces the abutting carrier
       mixer (1.0: x = 2.364 to 58.956 um), while the 400 ps input budget assumes that
       abutment.
     - serious
     - Fixed. The carrier pins keep release 1.0's places at 0.432 um; only the term pins narrow,
       to 0.624 um.
     - own floorplan check on the compact floorplan, placement and final layout (carrier pins at
       1.0's places, order and edges), which refuses a carrier pin moved by one track
   * - D3
     - The plan told the integrator that the timing models stay the same. The 1.x models carry a
       clock tree of 178.4 to 226.1 ps at SS, which the chip balances against, and a shorter
       tree moves every basis output earlier at the canceller and takes hold margin from all
       eight copies. The 1.x models also give 1.0's area.
     - serious
     - Fixed. Release 2.0 has its own LEF, Liberty, constraints and chain table, and the
       integration notes give its insertion delays beside 1.0's. Only the port budgets stay.
     - ``views/2.0`` held by rebuilt in pimb-compact (signoff-compact-3); ``make
       own-checks-compact`` (views against sign-off on all 56 arcs, insertion delay by ``make
       layout-measures``)
   * - D4
     - The hold plan's levers (don't-use list, scan-stitch order, hold repair margins) and the
       own floorplan check's targets (46 % utilization, channels of at least 9.5 um) live in
       shared files. Changing them for the derivative changes route-5 and eco-10, and the
       derivative fails the project's own check.
     - serious
     - Fixed. Every such value is a setting with release 1.0's value as its default, and each
       layout reads a file of its own over them. The floorplan check takes its targets from the
       layout's settings.
     - ``make`` rebuilt route-5 (437b97c3...) and eco-10 (bf40badb...) bit for bit after the
       split; own floorplan checks of all three layouts
   * - D5
     - The plan quoted 17.2 % of routing capacity as route-5's figure, which is place-4's trial
       route, and compared a 57 % density with halos against 1.0's 36 % without.
     - minor
     - Figures corrected in the plan. The specification's budget compares rows with rows.
     - none needed
   * - F1
     - The revision 1.1 bench fails at 0.909 ns whatever the RTL does. With a precision of 1 ps
       the simulator rounds the half period of 454.5 ps to 455 ps, while the bench predicts its
       sample times from 909 ps (19 errors in ``test=apb_reset``). ``test=core_reset`` counts
       the three ``apb_clk`` edges to the reset flag from the fall of ``core_rst_n`` instead of
       from E0, and fails at 0.909 and 0.910 ns, where an ``apb_clk`` edge falls between the
       two. At 1.0 and 0.908 ns it passes only because the fixed seed puts no edge there. The
       speed grade could never reach SIGNOFF PASS with this bench. Two of the three
       ``core_reset`` errors at 0.909 ns also come from the rounded period.
     - serious
     - Fixed. The speed grade's copy applies the bench patch ``fast/bench.patch`` after the
       revision 1.1 patches, with these two corrections and no other change: the bench predicts
       from the period that the clock really has and counts from E0. The copy's design
       description gives ``core_clk`` 0.909 ns. The released configurations keep their released
       bench, and the README lists its two faults.
     - ``make fast-bench-faults``: ``apb_reset`` fails 11 times at 0.909 ns without the period
       correction and passes with it, ``core_reset`` fails once at 0.909 and 0.910 ns without
       the count from E0 and passes with it; ``make fast-bench-periods``: every test passes at
       0.909, 0.910 and 1.0 ns; ``make fast-bench-mutants``: 29 of 30 and 20 of 20, as the
       revision 1.1 copy; bench of signoff-fast-1
   * - F2
     - At 909 ps the 2 ns crossing bound no longer proves the access crossing. The core loads
       the held access fields two core cycles (1,818 ps) after its first synchronizer stage
       samples the request, so a data bit that leaves with the request and arrives at
       1,950 ps, inside the bound, is loaded stale.
     - minor
     - Fixed. The speed grade's ``func`` constraints bound every APB-to-core crossing at
       1.6 ns, which leaves 218 ps for setup and clock skew. In the revision 1.1 copy the access
       register and the pending bank both load two core cycles after the first synchronizer
       stage samples their request. The core-to-APB crossings keep 2 ns, since the APB side
       loads the read data two ``apb_clk`` cycles (20 ns) after it first samples the
       acknowledge.
     - crossing and timing checks of signoff-fast-1 (the nearest APB-to-core crossing has
       1.41 ns to spare under the 1.6 ns bound)
   * - F3
     - The hand-off told the chip that only the timing models and the clock change. The scan
       order by clock leaf changes the order of the flops in every chain, so the test patterns
       must be generated again, and the supply current rises with the clock.
     - minor
     - Fixed. Release 3.0 hands off its own abstract, SS and FF models at 909 ps, mode SDCs
       and scan chain table. Its section of the integration notes gives the timing models and
       the clock, the insertion delays at SS, TT and FF beside 1.1's, the new chain table and
       the supply current.
     - ``views/3.0`` held by rebuilt in signoff-fast-1, with its chain table; power of
       signoff-fast-1 (91.4 mW, about 0.73 W for eight copies, an upper bound); integration
       notes, section Release 3.0
   * - L1
     - The plan read each table only on the strobe, in reset and for APB accesses, which loses a
       table write made while the carriers are idle. The workload resets the core, which loads
       the phasor from the unloaded table, and then writes all 256 entries with no strobe after
       them. Sample 0 mixes with that phasor, and the workload, which is also the power run,
       fails. The ``test=tables`` stages "tables loaded while idle" and "tables after core
       reset" fail the same way, against the interface note's visibility rule for table writes.
     - serious
     - Fixed. Each NCO has a refresh bit, set by a table write and cleared by the next lookup,
       which reads the table at the current phase. A write at edge A reloads the phasor by
       A + 3, and the visibility rule holds. The word register, ``word_valid`` and the phasor
       load only after a read, so the ports see what they saw in revision 1.1
       (``low/rtl.patch``).
     - ``make low-bench-faults``: without the refresh ``test=workload`` fails with 8 errors and
       ``test=tables`` with 13, and with it both pass; bench of signoff-low-2 (15 of 15). The
       copy without the refresh is the mutant that drops it, and both runs kill it. The
       sign-off's default draw holds no such mutant
   * - L2
     - The released tree stage takes every memory clock pin off its net and joins a new buffer
       to a register-tree buffer of height 3 or 2 under that net. Behind a clock gate the net
       holds only new buffers, so the stage stops with no free tree buffer. A gate near the
       root gives the macros a branch apart from their registers, and a gate beside the macros
       puts its delay into their insertion delay and takes it from memory-input hold (+29.4 ps
       at FF on route-5).
     - serious
     - Fixed. The respin's tree stage takes each memory clock gate off the clock too and joins
       its clock pin to the nearest free register-tree buffer of height 2, with each memory's
       own buffer behind the gate (``flow/8_cts.tcl``, section MEMORY CLOCK GATES). The height
       is the layout setting ``memory_gate_join_height``, 2 in ``flow/low.tcl``, and its default
       0 keeps the released behaviour.
     - route-5, eco-10, compact-2 and fast-1 rebuilt to their DEF checksums with the changed
       stages (``make final``, ``eco-final``, ``compact-final``, ``fast-final``; ``make signoff``
       still to run for release 4.0); memory-input setup and hold by class in the respin's run
       record (hold at FF at least +15.4 ps); gating checks of signoff-low-2
   * - L3
     - Spare flops with tied clock pins are unclocked registers, which the sign-off's
       constrained check refuses in every mode. Spare scan flops would also fail the own check
       that every scan flop is on a chain.
     - serious
     - Fixed. The spare flops are non-scan ``DFFHQNx1`` flops with D tied, clocked from the
       nearest ``core_clk`` leaf and named with the prefix ``spare_`` (``flow/spare_cells.tcl``).
       The scan trace allows flops without scan only with an asynchronous set or clear, or with
       the spare prefix, because the spare flops are on no chain by design.
     - constrained check of signoff-low-2 (26 of 26); own scan checks and chain trace on low-2,
       with ``make low-scan-spares-test``, which refuses a spare flop renamed out of the prefix.
       signoff-low-1 failed the constrained check with the spare flops' clock pins left
       unconnected, before the insertion script clocked them
   * - L4
     - CI took 31 to 36 minutes at release 3.0 against the aim of 20, and a fifth copy adds
       about 6 minutes.
     - minor
     - CI runs the respin's copy and its flow through placement in full. The released copies
       and placements run in CI only when a file that they read changes, and otherwise in
       ``make signoff``. The README maps the CI steps to the configurations.
     - ``.ci/run`` from a clean clone: 13 minutes (10 steps) with the released files equal to
       the manifest, 34 minutes (28 steps) with every step
   * - L5
     - The plan's power parts added to 86.2 mW because leakage was listed beside parts that
       already contain it (total 84.8 mW). The plan also said that ``capture`` clocks the
       memories as in revision 1.1, while the gates' test enable is ``scan_en``, so in
       ``capture`` the memories are clocked only on their accesses.
     - minor
     - Figures and the capture sentence corrected in the plan. The specification lists the
       parts with leakage inside them and states the capture behaviour.
     - none needed
   * - W1
     - A swap is armed with SWAP_AT 200,000 samples ahead and accepted by the core. An APB
       reset then clears ARMED, while the core keeps the swap. Software reads ARMED = 0, writes a
       new configuration, arms it and cancels it, all without error, but the new arm waits in
       the core behind the old swap and the CANCEL reaches neither. With the carriers idle the
       configuration path stays locked until a core reset, and software cannot read the old
       swap's outcome before the new swap overwrites SWAP_SAMPLE.
     - serious
     - Fixed. The core's accepted state crosses to the APB side through a synchronizer that no
       reset clears, ARMED reads 1 while the APB side holds an arm or the core holds a swap, and
       CANCEL reaches a swap that the core holds whatever reset the APB side. ARM and the shadow
       writes are refused until the swap has ended, so no arm waits in the core behind another.
     - ``make swap-bench-faults``: ``armed_across_apb_reset`` and ``armed_with_idle_carriers``
       fail without the repair (147 and 123 errors) and pass with it; bench run
       ``test=armed_state`` and the held-swap stages of ``test=apb_reset`` in the sign-off of
       every configuration from revision 1.1 on
   * - W2
     - A swap is armed far ahead and ``core_rst_n`` falls. A shadow write set up at the third
       ``apb_clk`` edge after E0, where COMMAND already reads ARMED = 0, ends with PSLVERR and is
       not performed, because the error term tests the APB side's arm before the core-reset flag
       clears it.
     - minor
     - Fixed. Every decision on ARMED (the shadow and SWAP_AT write errors, ARM, CANCEL) takes
       the value that a COMMAND read returns.
     - ``make swap-bench-faults``: ``armed_at_core_flag`` fails 48 writes at that edge without
       the repair and passes with it; bench run ``test=armed_state``
