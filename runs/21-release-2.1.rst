Release 2.1: revision D released
================================

Run 45 (run record 20) signed revision D off in the project's checkout with
``--record``. Run 46 is the release run: ``make signoff
SIGNOFF_OPTIONS=--release`` from a fresh clone of d1b29ee with an empty
``build/``, whose build inputs are those of fafba16 (later commits hold
records, pictures and the README only). Run 47 built release 2.0.2 once more
from its commit, 7f466bf, in a fresh clone with no lock folder beside it. No
flow setting, constraint, limit or RTL line changed between run 45 and
run 46.

Release run
-----------

Run 46 exited 0 after 4,298 s; for its first five minutes it shared the
machine with a layout build of 7f466bf on other cores (below). Its four
sign-off runs, each with ``--release``:

.. code-block:: text

   SIGNOFF PASS egt_tile_1125: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top_1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS egt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone had no lock folder beside it, so the lock check was not applicable
there ("there is no ../shared/lock, so nothing was compared"); ``signoff
lock`` passes in the checkout. Each record check passed against the figures
that run 45 wrote ("record 17 of 17 items passed" for the tiles, "21 of 21"
for the tops), and ``signoff/pending`` is empty. The final DEF, GDS, netlist,
database and parasitics of both levels and the tile's LEF and Liberty views
are byte-equal to run 45's (``cmp`` of 14 files and the two final stage
hashes). Of the hand-off package's 41 files, 34 are byte-equal to the package
that run 45 gathered; the six parasitics files differ only in their
``*DATE`` line, which sign-off's extraction writes, and the integration notes
are those of the later commit, with revision D's power figures. The
package's manifest names commit d1b29ee and a clean tree.

.. list-table::
   :header-rows: 1

   * - figure
     - ``egt_tile_1125``
     - ``egt_tile``
     - ``egt_top_1125``
     - ``egt_top``
   * - verdict, run 46 (``--release``)
     - PASS (27)
     - PASS (27)
     - PASS (29)
     - PASS (29)
   * - power at full load (sign-off's figure)
     - 9.237 mW
     - 8.633 mW
     - 141.322 mW
     - 132.724 mW
   * - revision C (release 2.0.2, run 43)
     - 9.803 mW
     - 9.167 mW
     - 148.023 mW
     - 139.045 mW
   * - static IR drop at full load, worst of VDD and VSS
     - 0.346%
     - 0.326%
     - 1.250%
     - 1.179%
   * - setup at SS, hold at FF
     - +23.4, +10.3 ps
     - +76.4, +10.3 ps
     - +25.4, +8.7 ps
     - +62.4, +8.7 ps

The goals of both top configurations passed ("goals 10 of 10"), among them
``power_mw`` at most 143.0 mW (``egt_top_1125``) and 134.3 mW (``egt_top``).

The hand-off package of revision D was gathered from the four runs
("handoff: release 2.1, revision D, 41 files in build/handoff, each the one
that sign-off judged"), and its tests failed as they must on a changed file,
two swapped grades, two grades' runs with different netlists, a document
without the IDCODE and a failed run ("the run says FAIL, not PASS (failed:
slack)"). Scan shift on the final netlists: 36 chains, longest 1,406 flops,
2,358 bits checked, 0 wrong. The own checks passed with run 45's figures:
flat setup +23.2 ps at 888 ps and +60.2 ps at 941 ps, flat hold +8.7 ps at
``u_bus.west_q[141]``, ``core_clk`` skew 67.6 ps at SS and 50.0 ps at FF,
latest arrival 388.1 ps, 4,145 and 624 hold cells, SLVT 13.7% (tile), 8.9%
(top) and 13.0% (block), spare groups 12.9 um and 21.7 um from the farthest
cell, the window check on all four windows (and its failure on a window with
the table load), the four-state checks on RTL and netlists, and BIST through
the TAP in 5,042 TAP cycles with the planted stuck cell shown in
``fail_by_sram``. The spare tests caught the moved, resized, connected and
chained spares. Excerpts: ``runs/reports/release-2.1_*_signoff.txt`` and
``runs/reports/release-2.1_own_checks.txt``.

Release 2.0.2 built again
-------------------------

In run 46's first five minutes, the layouts alone (``make egt_tile-final
egt_top-final``) were built from a fresh clone of 7f466bf on the cores that
run 46's layout stages left free (306 s); they were byte-equal to run 43's and that clone was then
removed. Run 47 is the release built once in full: ``git checkout 7f466bf``
and ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone with an empty
``build/`` and no lock folder beside it, alone on the machine. It exited 0
after 3,926 s:

.. code-block:: text

   SIGNOFF PASS egt_tile_1125: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top_1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS egt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every database, DEF, GDS, netlist, parasitics file, constraint file, view and
stage hash under both levels' build folders (138 files) is byte-equal to
release 2.0.2's release run (run 43), and so are the hand-off package's 41
files but for the parasitics' ``*DATE`` lines. Sign-off's figures equal run
43's but for the RTL simulation's seconds: power at full load 9.803, 9.167,
148.023 and 139.045 mW, each record check passed. The hand-off package of
revision C and its tests, scan shift (2,358 bits, 0 wrong), the own checks
(flat setup +26.4 ps at 888 ps, flat hold +9.0 ps, skew 66.6 ps, hold cells
4,759 and 604, SLVT 18.1% over the block, the window check) and the spare
tests passed.

CI
--

CI from a fresh clone of 46c6b7d (release 2.1's records, after runs 46 and
47) with an empty ``HOME`` (``env -i PATH=... HOME=<empty folder> bash
.ci/run``) passed its 14 steps in 610 s ("14 passed, 0 failed"), alone on
the machine.

Not run or not met
------------------

- The top's global route: 16 gcell edges over capacity at the first pass,
  none in the lower band or a tile, and 15 after repair, one of them in the
  spine's lower band (at 232.8, 77.2 um: 19 tracks on a capacity of 18 after
  the 15% adjustment). The bar of none in the lower band is not met, as in
  revision C; revision D aimed no change at it. Read from the route stage's
  congestion report and the final DEF: the 19 nets over that edge are all
  driven by the top's long-wire and repair buffers (``max_length*``,
  ``rebuffer*``), and their 29 loads are AND-OR select cells (AO222, AO332,
  AND5, OR5) placed between column 1's and column 2's SRAMs, in the band's
  rows and the row above the SRAMs' lower edge at 77.76 um (x 204.7 to
  245.8 um, y 72.1 to 78.0 um). No layout was tried to
  move them.
- The power aim (141.0 and 132.4 mW) is missed by 0.32 mW at each grade; the
  target is met.
- Every lever was judged on one placement and one thread count, and the
  lanes' SRAM reads rest on the SRAM lead of 10 ps (run record 20).
