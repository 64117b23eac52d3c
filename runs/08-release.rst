Release 1.0 from a clean checkout
=================================

Run 14 is the release run: one command, ``make signoff
SIGNOFF_OPTIONS=--release``, from a fresh clone of commit 745ea97 with an
empty ``build/``, on 15 cores. It took 52 min 35 s (3,155 s) from start to end. The layout
stages replayed results of earlier runs with the same inputs, so most of the
time went to the two sign-off runs, the scan shift and the project's own
checks.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - both levels to GDS and views
     - rebuilt; the final DEFs and GDS of both levels are byte-equal to those
       of run 13 (SHA-256 compared)
   * - ``signoff run signoff/egt_tile.toml --release``
     - SIGNOFF PASS egt_tile, 28 checks; the record check compares its figures
       with those recorded in run 13 and passes
   * - ``signoff run signoff/egt_top.toml --release``
     - SIGNOFF PASS egt_top, 30 checks, among them levels (the tile signed off on the GDS that the top merges), goals (both die areas) and record
   * - ``make handoff``
     - 28 files in ``build/handoff``, each the one that sign-off judged; the manifest names both runs, PASS, the commit and a clean tree
   * - ``tests/scan/run.sh final`` on the package's netlists and definitions
     - 36 chains, longest 1,405 flops, 2,351 bits checked, 0 wrong
   * - ``make own-checks`` on the final netlists
     - PASS: flat setup +2.1 ps at SS and hold +5.8 ps at FF in every mode, skew 64.7 ps at SS and 42.7 ps at FF; SLVT 17.1% tile, 15.6% top, 16.8% block; four-state check on RTL and netlists; BIST through the TAP 5,042 cycles, march 2,560; the planted stuck cell shows in ``fail_by_sram``

Lines from the two runs::

  PASS  slack        75 of 75 items passed, 297 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS egt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  slack        105 of 105 items passed, 302 s
  PASS  gatesim      24 of 24 items passed, 992 s
  PASS  drc          3 of 3 items passed, 1548 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS egt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures match the README's targets table (run 13): setup +39.0 ps and hold
+6.1 ps in the tile, setup +3.9 ps and hold +9.1 ps at the top, flat skew 64.7
ps at SS and 42.7 ps at FF, 122.6 mW and 1.28% drop at the top (estimates).

CI from a fresh clone of commit 745ea97, with an empty ``HOME`` and an empty
``build/``, ran beside it (``bash .ci/run``, on cores of its own): 12 passed, 0
failed, in 760 s.
