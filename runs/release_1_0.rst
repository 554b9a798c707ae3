Release 1.0
===========

Release 1.0 is commit 723fe40. We cloned it into an empty folder, with no build folder, and ran
``make signoff`` there (run signoff-10), then ``signoff run signoff/pimb.toml --release`` on the
same build (run release-1). Both ended **SIGNOFF PASS**, and ``signoff/pending`` is empty.

.. code-block:: text

   make signoff                                   2026-12-20 05:44 to 06:12 UTC, 1,701 s
     SIGNOFF PASS pimb: 29 passed; not applicable: lock, frozen, antenna, levels, faults
     own checks: all pass, each with its bad-input test refused
   signoff run signoff/pimb.toml --release        06:12 to 06:29 UTC, 985 s
     SIGNOFF PASS pimb: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``make signoff`` built everything from the checkout and the installed tools: synthesis, the
layout from floorplan to the final database, the GDS, the hand-off views, the whole sign-off and
the project's own checks. It took 28 minutes on 8 threads, and the release run 16 more.

The clone lay outside the project's parent folder, where the sign-off finds no locked files to
compare, so both runs list lock as not applicable. ``signoff lock`` in the same clone, moved
beside the project, then gave LOCK PASS (0 of 1 locked files missing or changed). The other
checks that were not applicable have nothing to judge here: no ``[frozen]`` start, no antenna
rules in the kit, no hardened block inside, and no ``[[fault]]`` entry.

The rebuilt check found the six committed views equal to those of the fresh build, and the final
DEF, netlist and parasitics came out bit for bit equal to those of route-5, so the release layout
is route-5. The record check found every main figure within 2% of ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
   * - setup slack, SS, func
     - +35.8 ps
   * - hold slack, worst mode and corner (FF)
     - +13.9 ps
   * - removal at the synchronizer clear pins, capture, FF
     - +20.1 ps
   * - cells, synthesized and after routing
     - 48,564 and 60,853
   * - die, utilization after routing
     - 213.84 x 135.27 um (28,926.1 um2), 52.4%
   * - power at the workload, TT (estimate)
     - 84.8 mW
   * - static IR drop
     - 2.25% VDD, 2.24% VSS
   * - latency, throughput (bench run test=workload)
     - 21 cycles, 500.00 samples per 1,000 cycles
   * - coverage, mutants
     - 100% lines, 99.5% branches, 29 of 30 and 20 of 20 mutants
   * - router and DRC violations
     - 0 and 0 (62 of 308 windows)

Built files
-----------

The GDS, the final netlist, the DEF and the parasitics stay in the build folder. ``make
views-checksums`` in the release clone gave:

.. code-block:: text

   file                                    bytes  sha256
   build/pimb/final/pimb.gds            92974516  0a907eeea5774582b62512cf8d8c35849f1a723ced94353db095eedb85f3a203
   build/pimb/final/pimb.v              17246573  c33c396d6f5d85c8301741b6d28a078df7f65dec41314b84daad63b0ea9738ff
   build/pimb/final/pimb.def            78576341  437b97c3300f6842305f3db12ff0b41d3b493d473abcc860ed78fc5a81b6e017
   build/pimb/final/pimb_slow.spef      69753674  17fa531b356195e1e3b90a196be0e26fbc98bdf5f76fb8bfdc3538cfdfb7417e
   build/pimb/final/pimb_fast.spef      69753792  3bf51e5c04a7f62632397e15bc12c279b0be682a30151d9038975dcc2121c70b

The GDS header records the time at which it was written, so its checksum differs from that of
route-5's stream (``4d3a5a5b...``) while its size is the same. The committed views in ``views/``
are the hand-off's LEF, Liberty and constraints.

What the release leaves open
----------------------------

The open points of the README stand: estimates that rest on the memories' typical-only views and
estimated power, DRC on sampled windows and LVS by metal tracing, 1,184 compare points of the rtl
check on random cycles, models of ``func`` only without power tables, two crossings of scheme
other taken on their reasons, and survivors 91 and 93 on reasoning only.
