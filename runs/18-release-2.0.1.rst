Release 2.0.1: power and IR drop at full load, each SRAM counted once
=====================================================================

Release 2.0's layouts of revision C were signed off again with sign-off's power
taken over the workload's full-rate traffic and each SRAM counted by its
Liberty alone. Run 40 is the work in the project's checkout: the four sign-off
runs with ``--record``, the tops' stand-in power and IR runs, one power run of
each configuration without its window, and the breakdown. Run 41 is the
release run from a fresh clone.

The window
----------

The locked bench's workload starts up, loads 144 calibration words and 64
table words through AXI, runs 300 cycles of traffic and then the 3,000 cycles
that it measures, and drains. ``tests/window/monitor.sv``, bound into the
bench, prints the hit valids of the eight lanes and the cluster valids into
the eight tiles at each rising edge of ``core_clk``. On the RTL at 888 ps the
measured cycles end at 4,325.116 to 6,988.228 ns, so they run from 4,324.228
to 6,988.228 ns. At 941 ps they end at 4,577.553 to 7,399.612 ns. Each window
is that interval rounded inward to whole nanoseconds:

========================== ========= ======= ======== ===============
configurations             from_ns   to_ns   cycles   run's end (ns)
========================== ========= ======= ======== ===============
``*_1125`` (888 ps)        4325      6988    3,000    7,007.098
``egt_tile``, ``egt_top``  4577      7399    3,000    7,419.608
========================== ========= ======= ======== ===============

The run's end equals sign-off's ``workload_ns`` of release 2.0, so the RTL's
times are the netlist's. Sign-off's power notes read "activity is counted from
4325 to 6988 ns of the run's 7007.1" and "from 4577 to 7399 ns of the run's
7419.61". ``scripts/check_window.py`` passes all four windows ("every cycle at
full rate (8 hits, a cluster into each tile in every two cycles)") and fails
on a window from 100 ns, which holds the start-up and the table load (8,919
cycles or pairs of cycles named).

Sign-off's SRAM entry
---------------------

The locked limits of both tops set ``macro_mw = { fakeram_256x64 = 0.0,
fakeram7_256x32 = 0.0 }``, so that each SRAM counts by its Liberty alone.
Sign-off refuses the entry, and both its power and IR checks stop:

.. code-block:: text

   ERROR power        0 of 1 items passed, 547 s
           error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 547 s

Both tops therefore list ``power`` and ``ir`` under tool rows of
``signoff/pending``. ``make power-standin`` writes a copy of each top
configuration whose limits leave the entry out (``scripts/power_configs.py``)
and runs sign-off's power and IR checks on it. ``scripts/check_standin.py``
fails unless both pass, and failed as it must on a run whose power check
stopped ("power error, ir missing").

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``egt_tile_1125``
     - ``egt_tile``
     - ``egt_top_1125``
     - ``egt_top``
   * - verdict in the checkout
     - PASS (27)
     - PASS (27)
     - FAIL: power, ir (27 passed; run before the tool rows); FAIL with
       ``--release`` on power and ir alone (28 passed)
     - OPEN: power, ir (27 passed)
   * - power at full load
     - 9.803 mW
     - 9.167 mW
     - 148.02 mW (stand-in)
     - 139.05 mW (stand-in)
   * - power over the whole run
     - 4.560 mW
     - 4.270 mW
     - 96.06 mW
     - 90.47 mW
   * - static IR drop at full load
     - 0.38% (VSS), 0.26% (VDD)
     - 0.36% (VSS), 0.25% (VDD)
     - 1.12% (VDD), 1.11% (VSS), stand-in
     - 1.05% (VSS), 1.05% (VDD), stand-in
   * - setup at SS, hold at FF
     - +34.0, +9.2 ps
     - +87.0, +9.2 ps
     - +24.1, +9.0 ps
     - +60.1, +9.0 ps

Setup, hold and every other figure equal release 2.0's run 37, since the
layouts are the same: the final DEF, GDS and netlist of both levels are
byte-equal to release 2.0's release run (run 38). The whole-run figures of the
tops add the eight tiles' whole-run power (8 x 4.560 and 8 x 4.270 mW), since
sign-off counts a tile at 0 from a tile report that is no whole sign-off run.

One SRAM of each kind from sign-off's per-instance power, against the
Liberty's 2 x 1.345 pJ a cycle and 0.129 mW:

================================== ================ ========== ========== ==========
instance                           macro            Liberty    888 ps     941 ps
================================== ================ ========== ========== ==========
``g_lane[0].u_lane.u_sram.u_ram``  fakeram_256x64   3.16/2.99  3.240 mW   3.064 mW
``g_column[0].u_cluster...u_ram``  fakeram7_256x32  3.16/2.99  3.191 mW   3.019 mW
================================== ================ ========== ========== ==========

Both lie above the Liberty figure by their output pins' switching, so no SRAM
is counted below it. Sign-off's macro figure of the stand-in runs
(``macro_power_mw``) is 117.30 mW at 888 ps and 110.10 mW at 941 ps: the
twelve SRAMs' 38.88 and 36.77 mW and the eight tiles at 9.803 and 9.167 mW
each, with nothing added to either.

Breakdown
---------

``make power-report`` reads the runs above. Its top lines at 888 ps and full
load: eight tiles 78.42 mW (53%), twelve SRAMs 38.88 mW (26%), the bus
8.99 mW, the lanes 7.59 mW, the top's clock tree 5.04 mW, the tag streams
4.71 mW and the cluster ports 2.64 mW. In a tile: the clock tree 1.84 mW,
the window 1.61 mW, the merge 1.40 mW, the seed 1.24 mW, the divider and the
compare 1.02 mW each. The units sum to sign-off's totals within 0.01%, and 50
cells of the top (9 uW) reach no unit. Between the whole run and full load the
tiles rise from 36.48 to 78.42 mW, the lanes from 3.36 to 7.59 mW and the tag
streams from 2.15 to 4.71 mW, while the SRAMs (38.31 to 38.88 mW) and the bus
(8.80 to 8.99 mW) stay. The lever estimates stand in the implementation
document (section Power at full load). The breakdown's tests saw it fail on a
total 0.2% off, on the old SRAM count, on a broken line and on a missing file.

.. include:: reports/release-2.0.1_power_report.txt
   :literal:

Release run
-----------

Run 41 ran ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of
947af0e with an empty ``build/``. Every step ran, and the target exited with
make's status 2 after 6,621 s, because both tops failed with ``--release`` on
the two tool rows:

.. code-block:: text

   SIGNOFF PASS egt_tile_1125: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL egt_top_1125 (not signed off): 27 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS egt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL egt_top (not signed off): 27 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults
   power stand-in PASS
   make signoff: not passed: egt_top_1125 egt_top

The clone had no lock folder beside it, so the lock check was not applicable
there; ``signoff lock`` passes in the checkout. The final DEF, GDS and netlist
of both levels are byte-equal to release 2.0's release run (run 38). The
stand-in gave the figures of run 40 (148.02 mW and 1.122% at 888 ps, 139.05 mW
and 1.051% at 941 ps). The hand-off package of revision C was gathered from
the four runs ("handoff: release 2.0.1, revision C, 41 files in
build/handoff, each the one that sign-off judged"), with the tops' tool rows
in its manifest, and its tests passed, the new case included ("the run says
FAIL, not PASS (failed: slack)"). Scan shift: 36 chains, 2,358 bits, 0
wrong. The own checks passed with release 2.0's figures (flat setup +26.4 ps
at 888 ps and +58.2 ps at 941 ps, flat hold +9.0 ps, skew 66.6 and 50.8 ps,
4,759 and 604 hold cells, SLVT 19.7%, 8.4% and 18.1%) and the window check
("window check PASS", and the window with the table load failed as it must).
The spare tests passed. Excerpts are in ``runs/reports``
(``release-2.0.1_*_signoff.txt``, ``release-2.0.1_own_checks.txt``).

CI from a fresh clone of 303b174 (the same build inputs) with an empty
``HOME`` passed its 14 steps in 1,144 s, while the release run shared the
machine, and from a fresh clone of 138ad5f, after the records, in 794 s.

Not run or not met
------------------

- Sign-off's own power and IR checks do not run on either top while the
  locked SRAM entry of 0 mW stands; the stand-in runs sign-off's checks on a
  copy of the configuration without it. No ``--release`` run of a top can
  pass until the entry or sign-off changes.
- The lever estimates are estimates, not trials.
- The top's gcell overflow (run record 16).
