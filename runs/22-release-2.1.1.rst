Release 2.1.1: scan_en timed in sign-off, the reset release conditions stated
==============================================================================

Release 2.1.1 keeps release 2.1's layouts of revision D and changes the
constraints of the shift mode, the comments and reasons of the reset
exceptions, and the documents. Run 48 timed the new shift constraints on
release 2.1's layouts alone. Run 49 signed the four configurations off in the
project's checkout with ``--record``. Run 50 is the release run: ``make
signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of 715fb0b, the commit
that adds run 49's records, with an empty ``build/``. No RTL line, flow setting, limit or layout changed.

Run 48: the new shift constraints on release 2.1's layouts
------------------------------------------------------------

Release 2.1's layouts were built from a fresh clone of e57c6bd, whose build
inputs are release 2.1's (fafba16), with ``make egt_tile-final
egt_top-final`` (about 8 minutes). The shift constraints of both levels and
the flat check of commit 3ee04ad were copied into that clone, uncommitted,
and each configuration was run with ``signoff run signoff/NAME.toml --only
timing --out ...``, the tiles side by side and then the tops side by side.

.. code-block:: text

   SIGNOFF PARTIAL egt_tile_1125 (not signed off): 8 passed
   figures: period_ns=0.888 setup_slack_ns=0.023426 hold_slack_ns=0.010293 timed_endpoints=59294 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL egt_tile (not signed off): 8 passed
   figures: period_ns=0.941 setup_slack_ns=0.076426 hold_slack_ns=0.010293 timed_endpoints=59294 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL egt_top_1125 (not signed off): 8 passed
   figures: period_ns=0.888 setup_slack_ns=0.025385 hold_slack_ns=0.008708 timed_endpoints=1.0281e+05 exceptions=17 excepted_endpoints=3492 max_delays_ns=52.664
   SIGNOFF PARTIAL egt_top (not signed off): 8 passed
   figures: period_ns=0.941 setup_slack_ns=0.0624 hold_slack_ns=0.008708 timed_endpoints=1.0281e+05 exceptions=17 excepted_endpoints=3492 max_delays_ns=52.823

The eight checks of the timing group (parasitics, electrical, slack, corners,
exceptions, clocks, constrained, sdc) passed at each configuration. Against
release 2.1's record, the timed endpoints rose from 53,900 to 59,294 at the
tile and from 94,421 to 102,810 at the top, the exceptions fell from 5 to 4
and from 18 to 17 (the case analysis on ``scan_en`` in the shift mode), and
the setup and hold slacks are unchanged, since every one of them is set at
speed.

From sign-off's path reports of the shift mode (``timing/shift/CORNER``),
the worst setup paths from ``scan_en``, the same at both grades, since the
shift period is 10 ns at both:

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - FF
     - endpoint at SS
   * - ``egt_tile`` (input budget 5,000 ps)
     - +3,833.2 ps
     - +4,399.0 ps
     - ``u_divide.u_stage_8.q[27]``
   * - ``egt_top`` (input budget 4,000 ps)
     - +2,853.3 ps
     - +4,477.9 ps
     - ``g_tile[6].u_tile``, by the tile's view

At the top the worst shift setup path is still the crossing from the TAP's
test-mode register (+545.2 ps at 888 ps, +598.2 ps at 941 ps), which the
crossing bound of one core period times in every mode.

The flat check (``scripts/flat_timing.tcl`` through ``tools/flat_timing.sh``
with ``FLAT_MODES=shift``) on the netlists and parasitics that the four runs
wrote, at each grade:

.. code-block:: text

   flat: shift ss setup_wns_from_scan_en_ps 2874.5 at g_tile[6].u_tile/u_weight.u_total.q[38]$_DFF_P_
   flat: shift ss setup_wns_from_scan_en_inside_tiles_ps 2874.5 at g_tile[6].u_tile/u_weight.u_total.q[38]$_DFF_P_
   flat: shift ff hold_wns_from_scan_en_ps 53.8 at u_bus.west_q[225]$_DFF_P_
   flat: shift ff hold_wns_from_scan_en_inside_tiles_ps 192.3 at g_tile[4].u_tile/u_window.g_entry[8].u_entry.q[57]$_DFF_P_
   flat timing PASS

Its first version took the first path group that ``report_checks`` printed
and reported +4,997.0 ps at an AXI register while the tiles' paths had
+2,874.5 ps; the reports are now sorted by slack across groups. With release
2.1's shift constraints, which hold ``scan_en`` at 1, the same check failed
as it must:

.. code-block:: text

   flat timing FAIL: no setup path from scan_en in shift at ss
   flat timing FAIL: no setup path from scan_en into the tiles in shift at ss
   flat timing FAIL: no hold path from scan_en in shift at ff
   flat timing FAIL: no hold path from scan_en into the tiles in shift at ff

The scan-enable network meets its bound with at least 2.85 ns to spare, so no
tree was repaired.

Other exceptions read for the same fault
----------------------------------------

Each exception of both levels whose reason points to another mode was read
against the mode files, to see that the mode it points to leaves the path
free:

- The case analysis on the test-mode synchronizer outputs (func and bist at
  0, shift and capture at 1) points to the tap mode, in which test mode
  changes; ``constraints/egt_top_tap.sdc`` does not call ``hold_test_mode``,
  so the paths from those outputs through the reset bypasses are timed there
  at speed.
- The bound of one core period on the ``tck`` crossings and its hold cut are
  set in ``egt_top_clocks.tcl``, which every mode reads, and no case analysis
  holds the run bit, test-mode register or ``done``, so every mode times them.
- The bounds on the three reset ports are set in ``egt_top_ports.tcl``, which
  every mode reads; the bypass paths are timed in shift and capture (test mode
  1) and tap (free), and cut structurally in func and bist (test mode 0).

No other exception relies on another mode.

Run 49: the checkout with ``--record``
--------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` in the checkout at e71fc74, with
``build/`` a link to an empty cache folder, exited 0 after about 106 minutes;
its first 50 minutes shared the machine with run 48's top runs and CI. The
shift constraints and the comments of both flow files changed, so every stage
ran again from synthesis. The final DEF, GDS, netlist, database and
parasitics of both levels and the tile's LEF and three Liberty views are
byte-equal to run 48's build of release 2.1's inputs (``cmp`` of 14 files),
and the top's global route after repair lists the same 15 edges over
capacity, one of them at (232.56, 76.95) um in the spine's lower band.

.. code-block:: text

   SIGNOFF PASS egt_tile_1125: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egt_top_1125: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS egt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in each run. ``--record`` wrote the figures to
``runs/signoff.csv``; beside release 2.1's they differ only in the timed
endpoints and the exceptions (above). Power at full load 9.237, 8.633, 141.32
and 132.72 mW, static IR drop 0.346%, 0.326%, 1.250% and 1.179%, setup at SS
+23.4, +76.4, +25.4 and +62.4 ps, hold +10.3, +10.3, +8.7 and +8.7 ps, each
equal to release 2.1's run 46; the goals passed (10 of 10 at the tops). In
the shift mode sign-off reports setup at SS of +3,833.2 ps at both tiles,
from ``scan_en``, and +545.2 ps (888 ps) and +598.2 ps (941 ps) at the tops,
from the test-mode crossing.

The hand-off package was gathered ("handoff: release 2.1.1, revision D, 41
files in build/handoff, each the one that sign-off judged"); its manifest
names e71fc74 and a tree that was not clean, since this record was being
written. Its shift constraint sets now carry ``scan_en``'s input budget and
no case analysis on it (4,000 ps at the top, 5,000 ps at the tile, of a
10,000 ps clock). Its tests, scan shift (36 chains, 2,358 bits, 0 wrong), the
own checks and the spare tests passed. The own checks' output equals release
2.1's (run 46) line for line, but for the new lines of the shift mode:

.. code-block:: text

   flat: shift ss setup_wns_inside_tiles_ps 2874.5 at g_tile[6].u_tile/u_weight.u_total.q[38]$_DFF_P_
   flat: shift ss setup_wns_from_scan_en_ps 2874.5 at g_tile[6].u_tile/u_weight.u_total.q[38]$_DFF_P_
   flat: shift ss setup_wns_from_scan_en_inside_tiles_ps 2874.5 at g_tile[6].u_tile/u_weight.u_total.q[38]$_DFF_P_
   flat: shift ff hold_wns_from_scan_en_ps 53.8 at u_bus.west_q[225]$_DFF_P_
   flat: shift ff hold_wns_from_scan_en_inside_tiles_ps 192.3 at g_tile[4].u_tile/u_window.g_entry[8].u_entry.q[57]$_DFF_P_

at both grades (the tiles' worst shift path was +4,583.8 ps at a cluster
register in release 2.1, with ``scan_en`` held).

Run 50: the release run
-----------------------

``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of 715fb0b with
an empty ``build/`` and no lock folder beside it exited 0 after 6,339 s, alone
on the machine.

.. code-block:: text

   SIGNOFF PASS egt_tile_1125: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top_1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS egt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clone ("there is no ../shared/lock,
so nothing was compared"); ``signoff lock`` passes in the checkout. Each
record check passed against run 49's figures ("17 of 17" at the tiles, "21
of 21" at the tops), and ``signoff/pending`` is empty. The final DEF, GDS,
netlist, database and parasitics of both levels and the tile's LEF and
Liberty views are byte-equal to run 49's (``cmp`` of 14 files), and so to run
48's build of release 2.1's inputs. Sign-off's figures equal run 49's. The
hand-off package of release 2.1.1 ("41 files in build/handoff, each the one
that sign-off judged") names commit 715fb0b and a clean tree; of its 41
files, 35 are byte-equal to run 49's package and the six parasitics files
differ only in their ``*DATE`` lines. Its tests, scan shift (36 chains, 2,358
bits, 0 wrong), the own checks and the spare tests passed, and the own
checks' output equals run 49's line for line. Excerpts:
``runs/reports/release-2.1.1_*_signoff.txt`` and
``runs/reports/release-2.1.1_own_checks.txt``.

CI
--

CI from a fresh clone of e71fc74 (the constraints and documents of release
2.1.1, before its records) with an empty ``HOME`` passed its 14 steps in
1,098 s ("14 passed, 0 failed"), sharing the machine with run 49. CI from a
fresh clone of 2bcdb1c (release 2.1.1's records, after run 50) with an empty
``HOME`` passed its 14 steps in 999 s, alone on the machine. CI from a fresh
clone of 58da90e (the accept edge after a LOAD clear and after BIST in the
specification and the interface description, documents only) with an empty
``HOME`` passed its 14 steps in 891 s, alone on the machine. CI from a fresh
clone of 43cd623 (the shorter BIST run with LOAD set in the specification, the
interface description and the integration notes, documents only) with an
empty ``HOME`` passed its 14 steps in 808 s, alone on the machine.

Not run or not met
------------------

- The reset release conditions are conditions on the integrator and the
  tester. No RTL changed to make the TAP's registers safe for a release at any
  phase of ``tck``, and no test drives a reset near a clock edge.
- The top's global route: unchanged from release 2.1, one gcell edge over
  capacity in the spine's lower band after repair (run record 21); the bar is
  not met.
- The power aim (141.0 and 132.4 mW) is missed by 0.32 mW at each grade, as in
  release 2.1.
