Other draws of mutants and DRC windows
======================================

The sign-off command draws its mutants and its DRC windows from a seed, and ``--seed N`` gives
another draw. The default draw passes, so these runs judge nothing new for the sign-off. We ran
them to find weak tests, each with ``--only`` and an output folder of its own, on the layout and
RTL of run signoff-5 (mutants again on the bench of commit d440ea7).

Mutants
-------

.. code-block:: text

   signoff run signoff/pimb.toml -j 4 --only mutants --seed N --out build/signoff-mutants-N

Every draw passed its bars. The first runs left these survivors, each now answered by a test or
by a reason why no legal stimulus shows it:

.. list-table::
   :header-rows: 1

   * - seed, number
     - mutant
     - answer
   * - 2, 94
     - the core raises its acknowledge one edge before the answer is loaded
     - caught by the tables run, which stops ``core_clk`` after each of the first 30 edges of an
       access; the interface note now states an access across a stopped ``core_clk``
   * - 4, 8
     - a core reset leaves the core's access flag set
     - caught by the core_reset run: a table write set up after ``core_rst_n`` falls, with
       ``apb_clk`` stopped until the reset has ended, must not be performed
   * - 5, 28
     - bit 9 stuck at 1 where rank B multiplier 1 takes source 12 on its second operand
     - caught by the crossbar run, which now reads every product register on every port with
       products spread over the whole range; the sweep had carried a near-constant value there
   * - 2, 17
     - a carrier whose strobe is low enters as 1 LSB, not 0
     - no test: 1 LSB times any phasor stays below half an LSB of the mixer's 12-bit result and
       rounds to 0, and the input register feeds only the mixers
   * - 2, 91
     - the table port issues its access again in the following free cycles
     - no test: the repeats read the same word or write the same data in cycles where no
       accumulator moves, and the answer is taken from the first access
   * - 2, 108
     - PSLVERR is set when the slave answers and the master has left the transfer
     - no test: only a master that abandons a transfer reaches it, which APB3 and the interface
       note forbid; this is also the one branch that coverage does not reach
   * - 3, 93
     - the core-reset flag clears while the synchronized acknowledge is still high
     - no test: the reset holds the acknowledge low, so this needs ``apb_clk`` stopped across the
       reset, and CORE_READY then returns about two edges sooner, still within the note's bound
   * - 5, 18
     - ``test_mode`` held at 0 at the APB reset bypass's inverter
     - no test: the bypass then gives ``apb_rst_n`` OR the synchronizer output, which the pin
       clears asynchronously, so it equals ``apb_rst_n``; the twin of the default draw's survivor 19
   * - 5, 30
     - the valid bit taken out of the level-2 configuration load
     - no test: the swap tag is only ever set together with the valid bit, and both shift and
       reset together

After the new tests, seed 4 left no survivor, seed 5 left 18 and 30, seed 2 left 17, 91 and 108,
and seed 3 left 93. Earlier small formal runs on hand-made copies in the build folder are not part
of the project and are replaced by the proofs below.

Proofs of the survivors
-----------------------

Survivors 17, 18, 19, 30 and 108 are now proved by ``make mutant-proofs``, which rebuilds each
proof from the committed files. ``tests/proofs/mutants.toml`` gives every survivor as the edit of
one line of the RTL, with the sign-off's text beside it, and ``tests/proofs/mutate.py`` writes the
original and the mutated copy to ``build/proofs``. The RTL in ``rtl/`` and the draws are not
changed. The formal runs use SymbiYosys in its multiclock mode, so the clock gates and the
asynchronous set and clear are modeled as written, with the kit cell models of ``tb/models``.

``make mutant-proofs-test`` runs each proof again on a bad input, a mutation that does change the
outputs or the same mutant without the environment that the argument needs. It passes only when
every bad run ends in a counterexample. A time-out, an error or an undecided proof fails both
targets.

.. list-table::
   :header-rows: 1

   * - seed, number
     - what is proved, and where
     - assumptions
     - run time
     - bad input and result
   * - 1, 19 and 5, 18
     - ``pimb_reset_sync`` with pin A of its inverter tied to 0 is equal to the original module
       from the first cycle. Each instance takes its output from this module alone, so the one
       proof covers both survivors. The equivalence checker did it with free registers and
       reports that no settling cycle was used.
     - none, every input is free (``test_mode`` included)
     - 0.5 s
     - pin A tied to 1: not equivalent
   * - 2, 17
     - Two copies of ``pimb_sample_input`` have equal outputs except carrier 1 I, and there they
       differ only in a sample that the original holds as 0 and the mutant as 1 LSB, with Q at 0.
       One ``pimb_mixer``, with free loads, scan enable and phasor, gives mixed output 0 for every
       sample whose I is 0 or 1 LSB and whose Q is 0. Carrier 1 of the input register feeds only
       the carrier-1 mixer, so the outputs of ``pimb`` are the same.
     - both input registers power up at 0
     - 2 s (k-induction)
     - 9 LSB instead of 1: the mixer gives 1 LSB, counterexample at step 5 of the trace
   * - 5, 30
     - In two copies of ``pimb_datapath``, ``level_load[2]`` of the mutant equals that of the
       original in every cycle after the first. It is the only net that the mutation changes.
     - reset in the first cycle, any power-up state, all other inputs free
     - 2 s (PDR)
     - ``pipe_valid[6]`` stuck at 0: counterexample at step 21 of the trace, when a swap
       sample reaches level 2
   * - 2, 108
     - Every output of two copies of ``pimb_apb`` is the same. A cover run shows that the master
       rules still let transfers end normally, with PSLVERR and after wait states.
     - both copies power up at 0, the APB reset is free at any time, the core-side inputs are
       free, and the master follows APB3: PENABLE only with PSEL and after a setup phase or a
       waiting access phase, the setup phase followed by an access phase with the same address,
       direction and data, and the access phase held until PREADY, except for a transfer during
       which the slave was in reset, which the interface note lets the master time out
     - 55 to 85 s (PDR)
     - no master rules: counterexample at step 3 of the trace, where a master leaves after
       the setup phase and the mutant raises PSLVERR

``make mutant-proofs`` took 63 to 93 s over three runs and ``make mutant-proofs-test`` 10 s, each
proof on one thread and the equivalence check on 4.

What was not proved:

- Survivors 91 and 93 still rest on the reasoning above.
- For 17 the tools prove the two parts, and the step from them to ``pimb`` is the wiring of
  ``pimb_datapath``. A direct comparison of the two designs through one mixer each did not finish
  in 5 minutes with either engine, because the solver must prove two multipliers equal.
- 18 and 19 are proved at the module. The equivalence checker did not decide all of ``pimb`` with
  mutant 19 within 10 minutes (log excerpt in ``tools/logs``).
- The proofs of 17 and 108 start from the state with every register at 0, not from any power-up
  state.

DRC windows
-----------

.. code-block:: text

   signoff run signoff/pimb.toml -j 3 --only drc --seed N --out build/signoff-drc-N

Seeds 2 and 3 passed, each on 62 of the die's 308 windows, with 18,345 and 19,830 markers in 12
rules that stock blocks also break, which the command does not judge. With the default draw that
makes three draws of 62 windows. The draws may overlap, and the command does not report which
windows it took, so we do not count how much of the die the three covered.
