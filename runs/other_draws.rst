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

For 17, 18, 30 and 108 a small formal run on a copy of the affected lines, with the mutation
made by hand, found no difference, and each failed once on a changed setup (a carrier of 9 LSB,
the other stuck value, no reset at the start, or a master allowed to abandon any transfer). These runs and copies stay in the build folder and are not part of the project. 91 and
93 rest on the reasoning above only. After the new tests, seed 4 left no survivor, seed 5 left
18 and 30, seed 2 left 17, 91 and 108, and seed 3 left 93.

DRC windows
-----------

.. code-block:: text

   signoff run signoff/pimb.toml -j 3 --only drc --seed N --out build/signoff-drc-N

Seeds 2 and 3 passed, each on 62 of the die's 308 windows, with 18,345 and 19,830 markers in 12
rules that stock blocks also break, which the command does not judge. With the default draw that
makes three draws of 62 windows. The draws may overlap, and the command does not report which
windows it took, so we do not count how much of the die the three covered.
