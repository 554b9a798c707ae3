Release 2.0
===========

Release 2.0 is commit 7ec8d96, the compact derivative on layout compact-2. It was cloned into an
empty folder beside the project's folder, so that the lock applies, with an empty build folder.
There ``make signoff`` built and signed off release 1.0 (run signoff-13), revision 1.1 (run
signoff-eco-5) and the compact derivative (run signoff-compact-4), each followed by the
project's own checks. On the same build ``signoff run signoff/pimb_compact.toml --release`` then
ran as run release-compact-1. All four sign-off runs ended **SIGNOFF PASS**, with
``signoff/pending`` empty, and every own check passed.

Commit 7ec8d96 recorded run signoff-compact-3 and emptied ``signoff/pending``; the commits after
it change documents only.

.. code-block:: text

   make signoff                                         2026-12-21 03:35 to 06:08 UTC, 9,167 s
     SIGNOFF PASS pimb: 30 passed; not applicable: frozen, antenna, levels, faults
     own checks of 1.0: all pass, each with its bad-input test refused
     SIGNOFF PASS pimb-eco: 31 passed; not applicable: antenna, levels, faults
     own checks of 1.1: all pass, each with its bad-input test refused
     SIGNOFF PASS pimb-compact: 30 passed; not applicable: frozen, antenna, levels, faults
     own checks of 2.0: all pass, each with its bad-input test refused
   signoff run signoff/pimb_compact.toml --release -j 8  06:08 to 06:44 UTC, 2,174 s
     SIGNOFF PASS pimb-compact: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` built everything from the checkout and the installed tools: for 1.0 synthesis,
the layout, GDS, views, sign-off and own checks; for 1.1 the patched sources, the ECO stages and
the same; for 2.0 the revision 1.1 sources synthesized by the 1.0 script, the compact layout
from floorplan to the final database, GDS, views, the chain table, the sign-off and the own
checks with the hold-cell count, the measures against route-5 and the crossbar transfers. It ran
on 8 threads. From about 03:43 to 04:09 a CI run (``.ci/run``, empty HOME, 25 minutes) on a
clean clone of commit 3450f8b, which differs from 7ec8d96 in documents only, ran beside it and
passed all 17 steps.

Layouts
-------

All three layouts came out bit for bit. The final DEF, netlist and parasitics of 1.0 and 1.1
have the checksums of the release 1.1 record (route-5 437b97c3..., eco-10 bf40badb...), and those
of the compact layout equal the files of compact-2 that run signoff-compact-3 signed off. The
rebuilt checks found the committed views of all three releases equal to the fresh build, and the
record checks found every main figure within 2 % of ``runs/signoff.csv``.

.. code-block:: text

   file                                   bytes  sha256
   build/compact/final/pimb.gds        88886884  286ad5334e1d6a7c44521adfba4409f8e5b6422d28e1ddcb782b7cee798ee808
   build/compact/final/pimb.v          16926820  d4e68cc27ccca7f762add9a4e9b3862f3c35e8c8f623866b0985c2f195b68a74
   build/compact/final/pimb.def        74437447  49769a899c3c13b84a2ba8d4893ebeecdd185ea4e3d5fdb3b301a302c091dc8f
   build/compact/final/pimb_slow.spef  67349112  d7ec68cbd7befff974219e96a6d30b4f2636f58e86c19cb10f7d38cec999cb73
   build/compact/final/pimb_fast.spef  67349122  e8c4bda7f90bd0460069c41ac766c4c4a38dab15287d6883c686b4272b21e9d3

The GDS header records the time at which it was written, so its checksum changes from one build
to the next while its size stays the same.

Figures
-------

Figures of run release-compact-1, beside release 1.1's (record Release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (release-eco-1)
     - 2.0 (release-compact-1)
   * - setup slack, SS, every mode
     - +35.8 ps
     - +40.5 ps
   * - hold slack, worst mode and corner (FF)
     - +11.9 ps
     - +12.5 ps
   * - cells, synthesized and after routing
     - 49,111 and 62,036
     - 49,111 and 57,427
   * - cell area, die
     - 8,831.3 um2; 213.84 x 135.27 um (28,926.1 um2)
     - 8,289.5 um2; 188.352 x 119.340 um (22,477.9 um2)
   * - power at the workload, TT (estimate)
     - 85.3 mW
     - 82.2 mW
   * - static IR drop
     - 2.24 % VDD, 2.24 % VSS
     - 2.02 % VDD, 1.97 % VSS
   * - latency, throughput (bench run test=workload)
     - 21 cycles, 500.00 samples per 1,000 cycles
     - 21 cycles, 500.00 samples per 1,000 cycles
   * - coverage, mutants
     - 100 % lines, 99.5 % branches; 29 of 30 and 20 of 20
     - 100 % lines, 99.5 % branches; 29 of 30 and 20 of 20
   * - router and DRC violations
     - 0 and 0 (62 of 308 windows)
     - 0 and 0 (46 of 228 windows)
   * - hold cells (``make compact-hold-cells`` in the same build)
     - 9,418, 756.9 um2
     - 5,415, 334.7 um2

The record check compared 19 figures with ``runs/signoff.csv`` and found each within 2 %.

What the release leaves open
----------------------------

DRC ran on 46 of the die's 228 windows. The 17,275 markers in the 11 rules that stock blocks
also break, which the command does not judge, were not examined rule by rule. The open points of the README
stand for release 2.0 as for 1.x: estimates rest on the memories' typical-only views and
estimated power, LVS traces metal only, compare points of the rtl check not proved rest on
random cycles, and the models cover ``func`` only, without power tables. The memory channels
were kept at the plan's 4 um; narrower channels were not tried.
