Release 2.0.2: revision C's tops signed off at full load
========================================================

Release 2.0.1's tops stopped on the locked SRAM entry of 0 mW (design review
row P4). The lock now leaves the entry out of both top limits, so sign-off
counts each SRAM by its Liberty alone, and its own power and IR checks run on
the top configurations as they stand. Run 42 is the work in the project's
checkout: the four sign-off runs with ``--record`` on revision C's unchanged
layouts, one power run of each configuration without its window, and the
breakdown. Run 43 is the release run from a fresh clone of 7f466bf. No flow
setting, constraint or window changed.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``egt_tile_1125``
     - ``egt_tile``
     - ``egt_top_1125``
     - ``egt_top``
   * - verdict, run 42 (checkout, ``--record``)
     - PASS (27)
     - PASS (27)
     - PASS (29)
     - PASS (29)
   * - verdict, run 43 (release run, ``--release``)
     - PASS (27)
     - PASS (27)
     - PASS (29)
     - PASS (29)
   * - power at full load, release 2.0.2
     - 9.803 mW
     - 9.167 mW
     - 148.023 mW
     - 139.045 mW
   * - release 2.0.1 (the copy without the entry)
     - 9.803 mW
     - 9.167 mW
     - 148.023 mW
     - 139.045 mW
   * - static IR drop at full load, release 2.0.2
     - 0.382%
     - 0.360%
     - 1.122%
     - 1.051%
   * - release 2.0.1 (the copy)
     - 0.382%
     - 0.360%
     - 1.122%
     - 1.051%
   * - setup at SS, hold at FF
     - +34.0, +9.2 ps
     - +87.0, +9.2 ps
     - +24.1, +9.0 ps
     - +60.1, +9.0 ps

The tops' power and IR figures equal the copies' to the last digit, and so
does sign-off's per-instance power: the sorted per-instance tables of run 42
and of release 2.0.1's copies are identical at both grades. Nothing differs
to explain, since the copy only left out the entry that the lock now leaves
out. Sign-off's power notes read "activity is counted from 4325 to 6988 ns of
the run's 7007.1" (888 ps) and "each egt_tile counts with the 9.803 mW of its
own run". ``runs/signoff.csv`` now holds the tops' ``power_mw`` (148.023 and
139.045), and the release run's record checks passed ("record 21 of 21 items
passed").

One SRAM of each kind from sign-off's per-instance power, against the
Liberty's 2 x 1.345 pJ a cycle and 0.129 mW:

================================== ================ =========== ========== ==========
instance                           macro            Liberty     888 ps     941 ps
================================== ================ =========== ========== ==========
``g_lane[0].u_lane.u_sram.u_ram``  fakeram_256x64   3.158/2.988 3.240 mW   3.064 mW
``g_column[0].u_cluster...u_ram``  fakeram7_256x32  3.158/2.988 3.191 mW   3.019 mW
================================== ================ =========== ========== ==========

Each lies above its Liberty figure by its output pins' switching.

Breakdown
---------

``make power-report`` now reads the tops' own sign-off runs. Its tables equal
release 2.0.1's line for line. The header gives sign-off's figure and the
report's block total to two decimals and says which is which. At 941 ps,
sign-off's whole-run figure of the top is 56.31 mW because it counts each tile
at 0 from a tile report that is no whole sign-off run, and the report's block
total of 90.47 mW adds 8 x 4.27 mW from the tile's whole run.

.. include:: reports/release-2.0.2_power_report.txt
   :literal:
   :end-line: 12

Release run
-----------

Run 43 ran ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of
7f466bf with an empty ``build/``:

.. code-block:: text

   SIGNOFF PASS egt_tile_1125: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top_1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS egt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone had no lock folder beside it, so the lock check was not applicable
there; ``signoff lock`` passes in the checkout. The final DEF, GDS and netlist
of both levels are byte-equal to release 2.0's release run (run 38). The
hand-off package of revision C was gathered from the four runs ("handoff:
release 2.0.2, revision C, 41 files in build/handoff, each the one that
sign-off judged"); its manifest has no tool rows, and its tests passed, the
failed run among them ("the run says FAIL, not PASS (failed: slack)"). Scan
shift: 36 chains, 2,358 bits, 0 wrong. The own checks passed with release 2.0's figures
(flat setup +26.4 ps at 888 ps and +58.2 ps at 941 ps, flat hold +9.0 ps,
``core_clk`` skew 66.6 ps at SS and 50.8 ps at FF, latest arrival 387.5 ps,
4,759 and 604 hold cells, SLVT 19.7%, 8.4% and 18.1%), the window check
passed on all four windows and failed as it must on a window with the table
load, and the four-state checks and BIST runs passed. The spare tests passed.
The target exited 0 after 7,795 s, while the machine was shared with other
runs. Excerpts are
in ``runs/reports`` (``release-2.0.2_*_signoff.txt``,
``release-2.0.2_own_checks.txt``).

CI from a fresh clone of 7b7fcb3 (release 2.0.2's records) with an empty
``HOME`` passed its 14 steps in 1,385 s, while other runs shared the machine.

Not run or not met
------------------

- The top's gcell overflow (run record 16) and the other open points of
  release 2.0 stand, since the layouts are the same.
- The whole-run tops still add the whole-run tile's power themselves.
