Release 2.0: sign-off at both grades and the release run
========================================================

Run 37 signed off the layouts of run 36 four times in the project's checkout
with ``--record``: ``egt_tile_1125`` and ``egt_tile`` first, then
``egt_top_1125`` and ``egt_top``. The first ``egt_top`` run was stopped by the
kernel's out-of-memory killer, 486 s in, while three top sign-offs ran on the
machine (the two of run 37 and a stray one of an earlier attempt at building
release 1.4); it was run again alone and passed. Run 38 is the release run
from a fresh clone of commit 62a2cc5 with an empty ``build/``, and run 39
release 1.4 built again from its own commit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``egt_tile_1125``
     - ``egt_tile``
     - ``egt_top_1125``
     - ``egt_top``
   * - period of ``core_clk``
     - 888 ps
     - 941 ps
     - 888 ps
     - 941 ps
   * - verdict (checks passed)
     - PASS (27)
     - PASS (27)
     - PASS (29)
     - PASS (29)
   * - setup at SS, every mode but shift
     - +34.0 ps
     - +87.0 ps
     - +24.1 ps
     - +60.1 ps
   * - hold at FF
     - +9.2 ps
     - +9.2 ps
     - +9.0 ps
     - +9.0 ps
   * - power on the workload
     - 4.560 mW
     - 4.270 mW
     - 129.98 mW
     - 122.47 mW
   * - static IR drop
     - 0.31%
     - 0.29%
     - 1.17% (VSS), 1.09% (VDD)
     - 1.11% (VSS), 1.03% (VDD)
   * - tile run read by the levels check
     - -
     - -
     - ``egt_tile_1125``
     - ``egt_tile``

``egt_top_1125``'s power check reads "the workload test=workload
+period_ns=0.888 runs core_clk at 0.888 ns, and the mode func signs it off at
0.888 ns", and its levels check "build/signoff/egt_tile_1125/report.json says
PASS" (design review row F1). At 941 ps the same layout takes 122.47 mW,
0.52 mW more than release 1.4 (121.95 mW), with the tile at 4.270 mW against
4.067 mW: the grade's cost in SLVT and upsized cells.

The own checks on run 37's netlists and parasitics (``make own-checks``):
flat setup at SS +26.4 ps at 888 ps and +58.2 ps at 941 ps, flat hold at FF
+9.0 ps in every mode, flat ``core_clk`` skew 66.6 ps at SS and 50.8 ps at
FF, latest arrival 387.5 ps; 4,759 hold cells at the top and 604 in the tile;
SLVT 19.7% of the tile's cells, 8.4% of the top's and 18.1% over the block
(19.9%, 8.6% and 18.3% without the spare cells); spare groups reach 13.0 um
in the tile and 21.7 um at the top; the four-state check after each reset on
RTL and netlists and BIST through the TAP (5,042 TAP cycles, IDCODE
``0x2E670001``, the stuck SRAM found by the second run). Scan shift through
the hand-off package's chains: 36 chains of 1,403 to 1,406 flops with 117
lockup latches, 2,358 bits, 0 wrong. The hand-off package holds 41 files of
revision C; its tests and the spare tests pass.

Release run
-----------

``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of 62a2cc5 with
an empty ``build/`` exited 0 in 5,210 s. It built both levels, whose final
DEF, GDS and netlist are byte-equal to run 37's, and signed them off with
``--release``:

.. code-block:: text

   SIGNOFF PASS egt_tile_1125: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top_1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS egt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS egt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each record check matched run 37's figures. The run then gathered the
hand-off package (``handoff: release 2.0, revision C, 41 files in
build/handoff, each the one that sign-off judged``), whose tests saw its
check fail on a changed byte and on swapped grades, and its gathering fail on
differing netlists and on integration notes without the IDCODE; shifted all
36 chains (2,358 bits, 0 wrong); ran the own checks with the figures above;
and ran the spare tests of both levels. Excerpts are in ``runs/reports``:
``release-2.0_*_signoff.txt`` and ``release-2.0_own_checks.txt``.

CI from a fresh clone of commit 62a2cc5 with an empty ``HOME`` (``env -i``)
passed its 14 steps in 960 s.

Release 1.4 again
-----------------

Run 39 built release 1.4 from its own commit after the release run, in a
fresh clone of 5e2fb8d with no lock folder beside it: ``make signoff
SIGNOFF_OPTIONS=--release`` exited 0 in 5,399 s with SIGNOFF PASS
``egt_tile`` (27 checks), ``egt_top`` (29) and ``egt_top_eco2`` (30), each
with ``--release``, release 1.3's package (30 files) and release 1.4's (31
files), scan shift of both tops (2,358 bits, 0 wrong), both sets of own
checks and the spare tests. The final DEFs and GDS of all three layouts are
byte-equal to release 1.4's release run (run 31).

Not run or not met
------------------

- The top's gcell overflow (run record 16).
- The release clone had no lock folder beside it, so the lock check was not
  applicable there; ``signoff lock`` passes in the project's checkout.
