Release 1.1
===========

Release 1.1 is commit 2d7cc29. It was cloned into an empty folder beside the project's folder,
so that the lock applies, with no build folder. There ``make signoff`` built and signed off
release 1.0 (run signoff-11) and then revision 1.1 (run signoff-eco-3), each followed by the
project's own checks. On the same build ``signoff run --release`` then ran on each
configuration: release-2 on ``signoff/pimb.toml`` and release-eco-1 on
``signoff/pimb_eco.toml``. All four ended **SIGNOFF PASS**, with ``signoff/pending`` empty.

Commit 2d7cc29 differs from a6c31e5, which recorded run signoff-eco-2, only in the comment of
the ECO's hold repair hook, a log excerpt and the tools' README. A first attempt at the release,
on a6c31e5, passed ``make signoff`` and the release run on ``signoff/pimb.toml``. Its machine
was shut down during the release run on ``signoff/pimb_eco.toml``, and its build folder was lost
with it, so the whole release was made again on the newer commit. Its logs are not kept, and
none of its figures is used here.

.. code-block:: text

   make signoff                                   2026-12-20 17:38 to 19:27 UTC, 6,548 s
     SIGNOFF PASS pimb: 30 passed; not applicable: frozen, antenna, levels, faults
     own checks of 1.0: all pass, each with its bad-input test refused
     SIGNOFF PASS pimb-eco: 31 passed; not applicable: antenna, levels, faults
     own checks of 1.1: all pass, each with its bad-input test refused
   signoff run signoff/pimb.toml --release -j 8      19:28 to 20:04 UTC, 2,168 s
     SIGNOFF PASS pimb: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/pimb_eco.toml --release -j 8  20:04 to 20:37 UTC, 1,946 s
     SIGNOFF PASS pimb-eco: 31 passed; not applicable: antenna, levels, faults

``make signoff`` built everything from the checkout and the installed tools. For 1.0 that was
synthesis, the layout from floorplan to the final database, the GDS, the views, the sign-off and
the own checks. For 1.1 it was the patched copy of the sources, its synthesis, the register
comparison, the patch and repair stages, the final stage, GDS and views, the chain table, the
sign-off and the own checks on the ECO layout. It ran on 8 threads, beside a CI run (``.ci/run``,
empty HOME) on a clean clone of the same commit for its first 23 minutes, which passed all 13
steps.

Unlike release 1.0, the lock applied here, and both configurations passed it: every locked file
is unchanged and the pending list is empty.

Layouts
-------

The 1.0 layout is route-5 again, bit for bit: the final DEF, netlist and parasitics have the
checksums of the release 1.0 record. The ECO layout is eco-10, bit for bit: its final DEF,
netlist and slow parasitics equal those of the layout that run signoff-eco-2 signed off. The
rebuilt checks found the committed views of both releases, with the 1.1 chain table, equal to
the fresh build. The record checks found every main figure within 2 % of ``runs/signoff.csv``.

.. code-block:: text

   file                                   bytes  sha256
   build/pimb/final/pimb.gds           92974516  98bdc594af6beaf160c3b6f3cd0473597010bb93d2da9c1ebaef8fda03431ba1
   build/pimb/final/pimb.v             17246573  c33c396d6f5d85c8301741b6d28a078df7f65dec41314b84daad63b0ea9738ff
   build/pimb/final/pimb.def           78576341  437b97c3300f6842305f3db12ff0b41d3b493d473abcc860ed78fc5a81b6e017
   build/pimb/final/pimb_slow.spef     69753674  17fa531b356195e1e3b90a196be0e26fbc98bdf5f76fb8bfdc3538cfdfb7417e
   build/pimb/final/pimb_fast.spef     69753792  3bf51e5c04a7f62632397e15bc12c279b0be682a30151d9038975dcc2121c70b
   build/eco/final/pimb.gds            99923680  d63b73928c32dddb9864f73b9fdbe41cd1fc0bf273d52799d0687bc1f246fbc9
   build/eco/final/pimb.v              17403381  e84da186baf62303990a91f9ddd299df56ebfea8dcb05466a936e5202d592240
   build/eco/final/pimb.def            82252885  bf40badbc03ff43441367a365659006ce9ddca0d744f1b1435cbacfd8a945084
   build/eco/final/pimb_slow.spef      75499561  e477784b01e5f51c12eef8f06bde546894179471a7a9e7f5b3d4906792e9177b
   build/eco/final/pimb_fast.spef      75499680  3fcaad6448228f2f0c13862c6b3c4d9bbbbf1643a4bf740cf9b02d8648c91a08

The GDS headers record the time at which they were written, so their checksums change from one
build to the next while their sizes stay the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (release-2)
     - 1.1 (release-eco-1)
   * - setup slack, SS, every mode
     - +35.8 ps
     - +35.8 ps
   * - hold slack, worst mode and corner (FF)
     - +13.9 ps
     - +11.9 ps
   * - cells, synthesized and after routing
     - 48,564 and 60,853
     - 49,111 and 62,036
   * - cell area, die
     - 8,698.4 um2; 213.84 x 135.27 um (28,926.1 um2)
     - 8,831.3 um2; the same die
   * - power at the workload, TT (estimate)
     - 84.8 mW
     - 85.3 mW
   * - static IR drop
     - 2.25 % VDD, 2.24 % VSS
     - 2.24 % VDD, 2.24 % VSS
   * - latency, throughput (bench run test=workload)
     - 21 cycles, 500.00 samples per 1,000 cycles
     - 21 cycles, 500.00 samples per 1,000 cycles
   * - ECO goals
     - none
     - cells moved 0, cells added 2,148 (at most 3,775), nets rerouted 4,993 (at most 6,040)
   * - coverage, mutants
     - 100 % lines, 99.5 % branches; 29 of 30 and 20 of 20
     - 100 % lines, 99.5 % branches; 29 of 30 and 20 of 20
   * - router and DRC violations
     - 0 and 0 (62 of 308 windows)
     - 0 and 0 (62 of 308 windows)

What the release leaves open
----------------------------

DRC ran on 62 of the die's 308 windows in each run. The markers in the 15 rules that stock blocks
also break, which the command does not judge, number 18,923 on route-5 and 26,288 on eco-10.
The ECO's new cells and wires add to them. These markers were not examined rule by rule.

The open points of the README stand for both releases. Estimates rest on the memories'
typical-only views and estimated power. DRC runs on sampled windows, and LVS traces metal only.
Compare points of the rtl check not proved rest on random cycles. The models cover ``func``
only, without power tables. Two crossings of scheme other are taken on their reasons, and
survivors 91 and 93 rest on reasoning only. For 1.1 the core reset's clear of the active
conjugate bits shows at no port, so only the equivalence checks cover it.
