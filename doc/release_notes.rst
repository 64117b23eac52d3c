Release notes
=============

Releases 1.0 to 2.0 counted each SRAM twice in sign-off's power. The kit's
Liberty already charges about 3.0 mW a macro at 941 ps and 3.2 mW at 888 ps,
and the limits added the specification's estimates of 3 mW (256x64) and 2 mW
(256x32) on top of it. Those releases also averaged power over the whole
workload, the table load through AXI included. Their power figures are
therefore not the block's power at full load, and their static IR checks did
not run at full-load power. Their figures stay below as they were recorded.
Release 2.0.1 restates power and IR drop at full load with each SRAM counted
once (section Release 2.0.1 below, and run record 18), and release 2.0.2 signs
the tops off at those figures.

Release 2.1
-----------

Release 2.1 is revision D of both levels: revision C's RTL, function,
latency, outline and pins, with the block's power at full load cut by the
flow alone. The tile's clock tree has larger leaves at a tighter slew aim
(652 to 411 tree cells), the tile's registers come down to drive 2 and join
the leakage step with an LVT tier, and the top's ECO stage takes cells with
40 ps of setup slack back to the smallest size and slowest threshold that
keep it. No RTL changed. Power is sign-off's figure at full load (the
workload's 3,000 measured cycles, every lane with a hit in each cycle and
every tile a cluster every two cycles), each SRAM by its Liberty alone.

.. csv-table::
   :header: target, bar, measured, run
   :widths: 34, 26, 30, 10

   "SIGNOFF PASS with ``--release``: ``egt_tile_1125``, ``egt_top_1125``,
   ``egt_tile`` and ``egt_top``, every mode, pending list empty", "required", "PASS, all four (27, 29, 27 and 29 checks)", "45, 46"
   "block power at full load, 888 ps and 941 ps (goals on ``power_mw``)", "at
   most 143.0 and 134.3 mW; aim 141.0 and 132.4 mW", "141.32 and 132.72 mW,
   6.70 and 6.32 mW under revision C (148.02 and 139.05 mW); aim missed by
   0.32 mW", "45, 46"
   "tile power at full load, 888 ps and 941 ps", "none", "9.24 and 8.63 mW (revision C 9.80 and 9.17 mW)", "45, 46"
   "static IR drop at full load, both grades", "tile at most 0.6%, top at most
   1.8%", "tile 0.35% and 0.33%, top 1.25% and 1.18%", "45, 46"
   "setup at SS at 888 ps, every mode, each level", "at least +10 ps", "tile
   +23.4 ps, top +25.4 ps (941 ps: +76.4 and +62.4 ps)", "45, 46"
   "flat setup at SS at 888 ps; flat hold at FF", "at least +5 ps; at least
   0", "+23.2 ps (+60.2 ps at 941 ps); +8.7 ps at ``u_bus.west_q[141]``", "46"
   "flat ``core_clk`` skew at SS and FF; latest ``core_clk`` arrival", "at most
   75 ps; at most 420 ps", "67.6 ps and 50.0 ps; 388.1 ps", "46"
   "hold cells, top and tile", "at most 4,800 and 1,200", "4,145 and 624", "46"
   "SLVT share of cells", "at most 35% at each level and over the block", "tile
   13.7%, top 8.9%, block 13.0%", "46"
   "outline, pins and pin layers of both levels", "equal to revision C's", "equal:
   tile 188 pins, top 1,691 pins, 0 differences (``scripts/compare_pins.py``)", "45"
   "gcell edges over capacity at the top's global route", "at most 41 at the
   first pass and 34 after repair, none in the spine's lower band or a tile;
   aim 24 and 32", "**not met**: 16 and 15, none in a tile, one in the lower
   band after repair", "45, 46"
   "spare groups", "release 1.3's grid, reach 15 um (tile) and 25 um (top),
   none connected, resized, swapped or moved", "18 groups, 12.9 um; 59 groups,
   21.7 um; all tied and in place", "46"
   "requirement 6, scan shift on the final netlists, BIST through the TAP,
   four-state check after each reset", "pass, BIST under 50,000 cycles", "36
   chains, 2,358 bits, 0 wrong; BIST in 5,042 TAP cycles, IDCODE
   ``0x2E670001``; four-state on RTL and netlists", "46"
   "the bench and the power windows", "locked bench unchanged; 8 hits and 4
   tags per cycle, latency at most 20; the window check passes", "8.0 hits
   and 4.0 tags per cycle, latency 19; one lane off 7.0 hits; coverage 98.16%
   of lines, 97.60% of branches; mutants 29 of 30 and 19 of 20; all four
   windows at full rate", "45, 46"

Each lever's measured gain against its estimate, and the breakdown of
revision D beside revision C by line at both grades, are in the
implementation document (section Power at full load, Revision D as measured)
and run record 20.

Release 2.0.2
-------------

Release 2.0.2 signs off release 2.0's layouts of revision C once more,
unchanged, with each SRAM counted by its Liberty alone through limits that
have no SRAM entry, so sign-off's own power and IR checks run on both tops at
full load (the workload's 3,000 measured cycles, in which every lane has a hit
in each cycle and every tile a cluster every two cycles). Its figures are
release 2.1's baseline. Figures that release 2.0.2 did not measure again are
those of release 2.0 and name their run.

.. csv-table::
   :header: target, bar, measured, run
   :widths: 34, 26, 30, 10

   "SIGNOFF PASS with ``--release``: ``egt_tile_1125``, ``egt_top_1125``,
   ``egt_tile`` and ``egt_top``, every mode, pending list empty", "required", "PASS, all four (27, 29, 27 and 29 checks)", "42, 43"
   "final DEF, GDS and netlist of both levels", "byte-equal to release 2.0's
   release run (run 38)", "byte-equal, both levels", "43"
   "block power at full load, 888 ps and 941 ps", "none (release 2.1 sets the
   target from these figures)", "148.02 mW and 139.05 mW (96.06 and 90.47 mW
   over the whole run), from the tops' own runs, equal to release 2.0.1's
   copies", "42, 43"
   "tile power at full load, 888 ps and 941 ps", "none", "9.80 mW and 9.17 mW (4.56 and 4.27 mW over the whole run)", "42, 43"
   "one SRAM by its Liberty alone, 256x64 and 256x32, at 888 ps and
   941 ps", "the specification's estimates of 3 mW and 2 mW (the 256x32
   exceeds 2 mW by about 1 mW, on the safe side)", "256x64 3.24 and 3.06 mW, 256x32 3.19 and 3.02 mW, each above its Liberty figure (3.16 and 2.99 mW)", "42, 43"
   "static IR drop at full load, both grades", "tile at most 0.6%, top at most
   1.8%", "tile 0.38% and 0.36%, top 1.12% and 1.05%", "42, 43"
   "each power window at full rate (own check)", "a hit on every lane in each
   cycle, a cluster on every tile in every two cycles", "all four windows pass (3,000 cycles each); a window with the table load fails", "43"
   "setup at SS at 888 ps, every mode", "at least +10 ps", "tile +34.0 ps, top
   +24.1 ps (layouts unchanged)", "42"
   "setup at SS at 941 ps, every mode", "at least 0, top at least
   +20 ps", "tile +87.0 ps, top +60.1 ps", "42"
   "flat setup at SS at 888 ps; flat hold at FF", "at least +5 ps; at least
   0", "+26.4 ps (+58.2 ps at 941 ps); +9.0 ps, every mode", "43"
   "flat ``core_clk`` skew at SS and FF; latest ``core_clk`` arrival at
   SS", "at most 75 ps; at most 420 ps", "66.6 ps and 50.8 ps; 387.5 ps", "43"
   "hold cells, top and tile", "at most 4,800 and 1,200", "4,759 and 604", "43"
   "SLVT share of cells", "at most 35% at each level and over the block", "tile
   19.7%, top 8.4%, block 18.1% (19.9% and 8.6% without the RVT spares)", "43"
   "outline, pins and pin layers of both levels", "equal to release 1.4's
   LEF", "equal: tile 120.204 x 61.56 um and 188 pins, top 520.992 x 195.48 um
   and 1,691 pins", "34"
   "gcell edges over capacity at the top's global route", "at most 24 at the
   first pass and 32 after repair (release 1.4's), none in the spine's lower
   band or a tile", "**not met**: 41 and 34, one in the lower band, none in a
   tile", "36"
   "spare groups", "release 1.3's grid, reach 15 um (tile) and 25 um (top),
   none connected, resized, swapped or moved", "18 groups (252 cells), 13.0 um;
   59 groups (829 cells), 21.7 um; all tied and in place", "43"
   "requirement 6, scan shift, BIST through the TAP, four-state check after
   each reset", "pass, BIST under 50,000 cycles", "36 chains of 1,403 to 1,406
   flops, 117 lockups; 2,358 bits, 0 wrong; BIST in 5,042 TAP cycles, IDCODE
   ``0x2E670001``; four-state on RTL and netlists", "37, 43"
   "the bench", "locked bench unchanged; 8 hits and 4 tags per cycle, latency
   at most 20; coverage and mutants as release 1.4", "8.0 hits and 4.0 tags per
   cycle, latency 19; one lane off 7.0 hits; coverage 98.16% of lines, 97.60%
   of branches; mutants 29 of 30 and 19 of 20", "42"

It was made by one command from a fresh clone of 7f466bf with an empty
``build/``: ``make signoff SIGNOFF_OPTIONS=--release`` (run 43, 7,795 s wall
time, while other runs shared the machine), which built both levels
byte-equal to release 2.0's release run (run 38: final DEF, GDS and netlist),
signed them off with ``--release`` as ``egt_tile_1125`` (27 checks),
``egt_top_1125`` (29), ``egt_tile`` (27) and ``egt_top`` (29), gathered the
hand-off package of revision C (41 files, no tool rows) from the four runs,
saw its checks fail on spoilt copies, shifted all 36 chains (2,358 bits, 0
wrong), and ran the own checks with the window check and the spare tests. The
clone had no lock folder beside it, so the lock check was not applicable
there; ``signoff lock`` passed in the project's checkout. CI from a fresh
clone of 7b7fcb3 (its records) with an empty ``HOME`` passed its 14 steps in
1,385 s. Run record 19 has the release's figures, and ``runs/reports`` the
excerpts ``release-2.0.2_*.txt``.

Release 2.0.1
-------------

Release 2.0.1 signs off release 2.0's layouts of revision C again, unchanged,
with sign-off's power taken at full load (the workload's 3,000 measured cycles,
in which every lane has a hit in each cycle and every tile a cluster every two
cycles) and each SRAM counted once, by its Liberty, as commit 947af0e builds
it (run 41, run record 18). Figures that release 2.0.1 did not measure again
are those of release 2.0 and name their run.

Its tops were not signed off. The locked limits of both tops wrote the SRAMs'
count as ``power.macro_mw = { fakeram_256x64 = 0.0, fakeram7_256x32 = 0.0 }``,
which ``signoff validate`` accepts and a run refuses ("power.macro_mw:
fakeram_256x64 must be a macro of the layout, with a power above zero"), so the
power and IR checks of ``egt_top_1125`` and ``egt_top`` stopped. The fault was
the limits' entry of 0 mW, not the command: sign-off counts a macro by its
Liberty alone when the limits have no entry for it, and adds an entry to each
instance otherwise. Release 2.0.1 listed the two checks under rows whose
reason began with 'tool:' and took the tops' power and IR figures from a copy
of each configuration whose limits left the entry out. Release 2.0.2 signs the
same layouts off with the entry left out of the limits (design review row P4).

.. csv-table::
   :header: target, bar, measured, run
   :widths: 34, 26, 30, 10

   "SIGNOFF PASS with ``--release``: ``egt_tile_1125``, ``egt_top_1125``,
   ``egt_tile`` and ``egt_top``", "required", "**not met** for the tops: ``egt_tile_1125`` and ``egt_tile`` PASS; ``egt_top_1125`` and ``egt_top`` FAIL on power and ir alone (27 passed each), which stop on the locked SRAM entry (tool rows)", "41"
   "final DEF, GDS and netlist of both levels", "byte-equal to release 2.0's
   release run (run 38)", "byte-equal, both levels", "41"
   "block power at full load, 888 ps and 941 ps", "none; restated with each
   SRAM counted once (release 1.1's goal below 122.6 mW was removed, since it
   was set on the old count)", "148.02 mW and 139.05 mW (96.06 and 90.47 mW over the whole run), from the stand-in", "40, 41"
   "tile power at full load, 888 ps and 941 ps", "none", "9.80 mW and 9.17 mW (4.56 and 4.27 mW over the whole run)", "40, 41"
   "one SRAM by its Liberty alone, 256x64 and 256x32, at 888 ps and
   941 ps", "the specification's estimates of 3 mW and 2 mW (the 256x32
   exceeds 2 mW by about 1 mW, on the safe side)", "256x64 3.24 and 3.06 mW, 256x32 3.19 and 3.02 mW, each above its Liberty figure (3.16 and 2.99 mW)", "40, 41"
   "static IR drop at full load, both grades", "tile at most 0.6%, top at most
   1.8%", "tile 0.38% and 0.36%, top 1.12% and 1.05% (stand-in)", "40, 41"
   "each power window at full rate (own check)", "a hit on every lane in each
   cycle, a cluster on every tile in every two cycles", "all four windows pass (3,000 cycles each); a window with the table load fails", "40, 41"
   "setup at SS at 888 ps, every mode", "at least +10 ps", "tile +34.0 ps, top
   +24.1 ps (layouts unchanged)", "37"
   "setup at SS at 941 ps, every mode", "at least 0, top at least
   +20 ps", "tile +87.0 ps, top +60.1 ps", "37"
   "flat setup at SS at 888 ps; flat hold at FF", "at least +5 ps; at least
   0", "+26.4 ps (+58.2 ps at 941 ps); +9.0 ps, every mode", "37"
   "flat ``core_clk`` skew at SS and FF; latest ``core_clk`` arrival at
   SS", "at most 75 ps; at most 420 ps", "66.6 ps and 50.8 ps; 387.5 ps", "37"
   "hold cells, top and tile", "at most 4,800 and 1,200", "4,759 and 604", "37"
   "SLVT share of cells", "at most 35% at each level and over the block", "tile
   19.7%, top 8.4%, block 18.1% (19.9% and 8.6% without the RVT spares)", "37"
   "outline, pins and pin layers of both levels", "equal to release 1.4's
   LEF", "equal: tile 120.204 x 61.56 um and 188 pins, top 520.992 x 195.48 um
   and 1,691 pins", "34"
   "gcell edges over capacity at the top's global route", "at most 24 at the
   first pass and 32 after repair (release 1.4's), none in the spine's lower
   band or a tile", "**not met**: 41 and 34, one in the lower band, none in a
   tile", "36"
   "spare groups", "release 1.3's grid, reach 15 um (tile) and 25 um (top),
   none connected, resized, swapped or moved", "18 groups (252 cells), 13.0 um;
   59 groups (829 cells), 21.7 um; all tied and in place", "37"
   "requirement 6, scan shift, BIST through the TAP, four-state check after
   each reset", "pass, BIST under 50,000 cycles", "36 chains of 1,403 to 1,406
   flops, 117 lockups; 2,358 bits, 0 wrong; BIST in 5,042 TAP cycles, IDCODE
   ``0x2E670001``; four-state on RTL and netlists", "37, 38"
   "the bench", "locked bench unchanged; 8 hits and 4 tags per cycle, latency
   at most 20; coverage and mutants as release 1.4", "8.0 hits and 4.0 tags per
   cycle, latency 19; one lane off 7.0 hits; coverage 98.16% of lines, 97.60%
   of branches; mutants 29 of 30 and 19 of 20", "37"

Release 2.0
-----------

Release 2.0 is revision C, the next all-layer revision of both levels, as
commit 62a2cc5 builds it: release 1.4's function folded into the RTL
(``eco/flush_status.patch`` applied with ``patch -p1`` at a73d831, IDCODE
``0x2E670001``), and one layout of each level built for the 1.125 GHz grade
(``core_clk`` 888 ps, ``axi_clk`` 1776 ps at SS, 0.63 V, 100 C with 5% OCV)
and signed off at both grades: ``egt_tile_1125`` and ``egt_top_1125`` with
the grade's limits, ``egt_tile`` and ``egt_top`` with the mission's 941 ps
limits, on the same GDS (specification, Clocks, resets and modes;
implementation document, The 1.125 GHz grade; design review rows F1 to F4).
Outline, pins, port budgets in ps and function are release 1.4's. One set of
five mode files per level reads the grade's periods, which each sign-off
configuration sets per mode, and each top names its own grade's tile run as
the tile's report.

The first layout at 888 ps (run 32, run record 15) met the release's +10 ps at
every register group and interface: the tile's worst at the divider's stages
9 to 10 (+26.1 ps), the top's at the bus's input stage (+14.7 ps) and middle
stage (+19.6 ps). No RTL changed, no bus register moved, and no stage was
rebalanced. Closure (runs 33 to 36, run record 16) mended the tile's clock
slew (a leaf over twelve clock gates), kept release 1.4's outline and pins
(pin tables from release 1.4's DEFs, 0 differences in 188 and 1,691 pins),
took the delay cells off lockup latch leaves (a padded one cut a half-cycle
path into a tile to +1.9 ps) and set the trunk allowance to the 31 ps measured
at 888 ps (flat skew 81.4 ps before, 66.6 ps after).

It was made by one command from a fresh clone of 62a2cc5 with an empty
``build/``: ``make signoff SIGNOFF_OPTIONS=--release`` (run 38, 86 min 50 s
wall time), which built both levels byte-equal to run 37's (final DEF, GDS and
netlist), signed them off with ``--release`` as ``egt_tile_1125`` (27 checks),
``egt_top_1125`` (29), ``egt_tile`` (27) and ``egt_top`` (29), each record
check matching run 37, gathered the hand-off package (41 files in
``build/handoff``: each level's GDS, netlists and parasitics named
``LEVEL_revC``, the tile's LEF and Liberty, each mode's constraints for both
grades named ``_g1125`` and ``_g10625``, scan-chain definitions, spare lists,
and the integration notes with TAP and BIST access and IDCODE
``0x2E670001``), saw its checks fail on spoilt copies, shifted all 36 chains,
and ran the own checks and the spare tests. The clone had no lock folder
beside it, so the lock check was not applicable there; ``signoff lock``
passes in the project's checkout. CI from a fresh clone of 62a2cc5 with an
empty ``HOME`` passed its 14 steps in 960 s. Later commits hold records, the
README and run records only. Excerpts of the
four sign-off runs and of the own checks are in
``runs/reports/release-2.0_*.txt``; run record 17 has the release's figures.

.. image:: egt_top_congestion_revc.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 2.0
     - checked by
   * - SIGNOFF PASS ``egt_tile_1125``, ``egt_top_1125``, ``egt_tile`` and ``egt_top`` with ``--release``, every mode, one layout of each level
     - required
     - pass (run 38, each record check matching run 37)
     - ``signoff/*.toml``
   * - setup at SS, every mode, sign-off at 888 ps
     - at least +10 ps
     - tile +34.0 ps, top +24.1 ps (run 37); at 941 ps tile +87.0 ps, top +60.1 ps
     - goals of ``signoff/egt_*_1125.toml``
   * - flat setup at SS at 888 ps; flat hold at FF
     - at least +5 ps; at least 0
     - +26.4 ps (+58.2 ps at 941 ps); +9.0 ps, every mode
     - flat timing in ``make own-checks``
   * - flat ``core_clk`` skew at SS and FF; latest ``core_clk`` arrival at SS
     - at most 75 ps; at most 420 ps
     - 66.6 ps and 50.8 ps; 387.5 ps
     - flat timing in ``make own-checks``
   * - hold cells, top and tile
     - at most 4,800 and 1,200
     - 4,759 and 604
     - ``tools/hold_buffers.sh`` in ``make own-checks``
   * - SLVT share of cells, with and without spares
     - at most 35% at each level and over the block
     - tile 19.7%, top 8.4%, block 18.1% (the spares are RVT, so without
       them: tile 19.9%, top 8.6%)
     - ``scripts/check_vt.py``
   * - outline, pins and pin layers of both levels
     - equal to release 1.4's LEF
     - equal: tile 120.204 x 61.56 um and 188 pins, top 520.992 x 195.48 um
       and 1,691 pins, each with its layer and shape (run 34)
     - ``scripts/compare_pins.py``, once against release 1.4's release run
   * - gcell edges over capacity at the top's global route
     - at most 24 at the first pass and 32 after repair, none in the spine's
       lower band, none in the tile
     - **not met**: 41 and 34, one in the lower band, none in a tile (run 36;
       run 35's layout had 19 and 23 and none in the band, with flat skew
       81.4 ps)
     - route stage log and report, ``scripts/congestion_bands.py``
   * - spare groups
     - release 1.3's grid; reach 15 um (tile) and 25 um (top); none
       connected, resized, swapped or moved
     - 18 groups (252 cells), farthest cell 13.0 um; 59 groups (829 cells),
       21.7 um; all tied and in place
     - ``scripts/check_spares.py``, ``make spare-tests``
   * - requirement 6, scan shift on the final netlists, BIST through the TAP
       under 50,000 cycles, four-state check after each reset
     - pass
     - 36 chains of 1,403 to 1,406 flops with 117 lockup latches, stitched anew by release 2.0's placement; 2,358 bits shifted through all of them, 0 wrong; BIST in 5,042 TAP cycles with IDCODE ``0x2E670001``;
       four-state check on RTL and netlists
     - ``make own-checks``, ``tests/scan/run.sh final``
   * - the bench
     - the locked bench unchanged; 8 hits and 4 tags per cycle, latency at
       most 20 cycles; coverage and mutants as release 1.4
     - 8.0 hits and 4.0 tags per cycle, latency 19; one lane off 7.0 hits;
       coverage 98.16% of lines, 97.60% of branches; mutants 29 of 30 and 19
       of 20 (run 37)
     - bench, gatesim, coverage and mutants in sign-off
   * - block power on the workload
     - recorded at 888 ps and 941 ps
     - 129.98 mW at 888 ps, 122.47 mW at 941 ps (release 1.4: 121.95 mW);
       tile 4.560 and 4.270 mW; sign-off's power at 888 ps ran the bench's
       core clock at 0.888 ns
     - power in sign-off
   * - static IR drop at 888 ps
     - within 0.6% (tile) and 1.8% (top)
     - tile 0.31%, top 1.17% (VSS) and 1.09% (VDD)
     - ir in sign-off

Closed in this release: the fold of release 1.4's function, the 1.125 GHz
grade at both levels with every target but the global route's, review rows F1
to F4, and the hand-off package of revision C, whose every file names the
revision and each constraint set its grade. Open or weak: see the list under
Status.

Release 1.4
-----------

Release 1.4 is the block as commit 5e2fb8d builds it, and is built from that
commit only, since its ECO's stage, patch and targets left the head when
release 2.0 folded its function into the RTL: release 1.3's tile, and
release 1.3's routed top with two changes made in metal alone, the first
metal revision of revision B. STATUS bit 2, FLUSH_ACTIVE, reads 1 while a
flush of any tile is pending, and the IDCODE version field is 2
(``0x2E670001``) (Specification, Flush status; design review rows M1 to M4).
The documents gave the new rows first (401eb83). ``rtl/`` and ``tb/`` are
release 1.3's; the patch ``eco/flush_status.patch`` changes a copy of the RTL,
the reference model and the benches in ``build/eco2/src``, and its synthesis
is the ECO's reference netlist. ``scripts/eco2_patch.py`` finds the three
registers whose next state changes and the released nets that the new gates
read, and ``flow/eco2.tcl`` connects 12 spare gates in 4 groups (five
``NAND2``, one ``NOR2``, two ``AOI22``, three inverters, one ``BUFx24`` as a
repeater) on release 1.3's final database and routes only the touched nets
again (implementation document, Metal-only ECO of release 1.4; run record 14).
No cell was added, removed, moved or resized.

It was made by one command from a fresh clone with an empty ``build/``:
``make signoff SIGNOFF_OPTIONS=--release`` (run 31, 71 min 59 s wall time),
which built the tile and release 1.3's top byte-equal to release 1.3 and the
ECO top byte-equal to run 30, signed off all three with ``--release``
(SIGNOFF PASS egt_tile, egt_top and egt_top_eco2, each record check
matching), gathered release 1.3's package and release 1.4's (31 files in
``build/handoff_eco2``: the ECO top's GDS, netlists, parasitics, the five
modes' constraints, scan-chain definitions, both spare lists with the used
spares marked, and the integration notes with TAP and BIST access and IDCODE
``0x2E670001``; the tile's files byte-equal to release 1.3's package), shifted
all 36 chains of both tops, and ran the own checks of both tops and the spare
tests. The clone had no lock folder beside it, so the lock check was not
applicable there; ``signoff lock`` passes in the project's checkout. Figures
are those of run 30, whose layouts run 31 rebuilt byte-equal from commit
5e2fb8d, and run 31's own checks gave the same figures; run 30's patch lacked
one bench read that the patch gained before the release (run record 14).

.. image:: egt_top_eco2_spares.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 1.4
     - checked by
   * - SIGNOFF PASS ``egt_tile``, ``egt_top`` and ``egt_top_eco2`` with ``--release``, every mode
     - required
     - pass (run 31)
     - ``signoff/*.toml``
   * - cells added, removed, moved or resized; base layers
     - 0; unchanged
     - 0, 0, 0, 0; unchanged, as are ports, pins, pin order, outline,
       placement and clock tree (run 30)
     - ``frozen`` and goals of ``signoff/egt_top_eco2.toml``
   * - setup at SS, every mode, sign-off
     - at least +20 ps
     - +29.3 ps (run 30)
     - goals of ``signoff/egt_top_eco2.toml``
   * - flat setup at SS, flat hold at FF, every mode
     - at least +15 ps and 0
     - +29.6 ps and +9.2 ps (run 30)
     - flat timing in ``make own-checks-eco2``
   * - flat ``core_clk`` skew at SS and FF; latest ``core_clk`` arrival at SS
     - at most 75 ps; at most 420 ps
     - 60.1 ps (SS) and 44.6 ps (FF); 402.3 ps (run 30)
     - flat timing in ``make own-checks-eco2``
   * - hold cells at the top; block power on the workload
     - at most 4,800; below 122.6 mW
     - 4,025 (none added); 121.95 mW (run 30)
     - ``tools/hold_buffers.sh --eco``; goal of ``signoff/egt_top_eco2.toml``
   * - requirement 6, scan shift through all 36 chains, BIST through the TAP
       under 50,000 cycles, four-state check after each reset
     - pass on the ECO netlist
     - pass: release 1.3's chains unchanged (36 of 1,403 to 1,406 flops, 117
       lockups); 2,358 bits shifted, 0 wrong; BIST in 5,042 TAP cycles with
       IDCODE ``0x2E670001``; four-state check on the patched RTL and the ECO
       netlist (run 30)
     - ``make own-checks-eco2``
   * - the bench on the patched RTL and the ECO netlist
     - every run passes, with the new cases; as release 1.3
     - pass: 8.0 hits and 4.0 tags per cycle, latency 19; one lane off 7.0
       hits; 58 STATUS reads checked against FLUSH_ACTIVE; coverage 98.16% of
       lines; mutants 29 of 30 and 19 of 20, and 7 of 8 hand-made mutants of
       the changed lines with one argued equivalent (run 30, run record 14)
     - bench, gatesim, coverage and mutants in sign-off
   * - the tile's final layout
     - byte-equal to release 1.3's
     - byte-equal, DEF and GDS (run 31)
     - comparison with run 27
   * - spares
     - each listed spare exactly as the table says, every other spare tied,
       unmoved and unresized
     - 12 used in 4 of 59 groups, reach 21.6 um; the checks fail on a used
       spare missing from the table and on a listed spare left tied
     - ``flow/check_spares.tcl``, ``scripts/check_spares.py --used``,
       ``make eco-spare-tests``
   * - ``nets_rerouted``
     - recorded
     - 33 (run 30)
     - ``frozen`` in sign-off

Closed in this release: FLUSH_ACTIVE and the IDCODE version, specified before
the patch and covered by the bench case ``flush_status`` and ten model tests;
review rows M1 to M4; the first use of the spare groups, with every spare
reader taking the ECO's table of used spares. CI also applies the patch and
runs the patched model tests and the ECO's lock, design and bench checks;
from a fresh clone of commit 5e2fb8d with an empty ``HOME`` it passes (17
passed, 0 failed, 850 s). Open or weak at its release: the ECO was routed
incrementally and the router reports no overflow figure for it (sign-off
counts 33 rerouted nets); its plan was checked over random patterns before
sign-off's equivalence proof, and the first two pattern sets missed a term
(run record 14); its package holds the integration notes of 5e2fb8d.

Release 1.3
-----------

Release 1.3 is revision B of both levels, as commit 6dd768a builds it. The
lane enable of release 1.2 is part of the RTL (``eco/lane_enable.patch``
applied once, commit e82f9ce, and ``design.json`` with its module and the five
combined lane runs; design review row B2), and both levels are built anew from
it. Spare-cell groups stand at both levels for a later metal-only fix: 18
groups of 14 RVT cells over the tile's core and 59 at the top, over the spine,
up the channels between the tiles and at the spine's west end, where one group
adds an ``axi_clk`` flip-flop, a ``tck`` flip-flop with asynchronous clear and a
lockup latch (implementation document, Spare cells; review rows B1 to B5). The
spine's lower band has no rows under the SRAMs, and the bus port buffers stand
in the bus regions (run record 12). Function, ports, modes, constraints and
every target of the specification are those of release 1.2. The ECO machinery
of release 1.2 left the head; that release stays buildable from its own
commit (see Releases).

It was made by one command from a fresh clone with an empty ``build/``:
``make signoff SIGNOFF_OPTIONS=--release`` (run 27, 47 min 43 s wall time), which
built both levels, signed them off with ``--release`` (SIGNOFF PASS egt_tile,
27 checks, and egt_top, 29 checks, each record check
matching runs 25 and 26), gathered the hand-off package with each level's spare list
(30 files in ``build/handoff``), shifted all 36 chains (2,358 bits, none
wrong), ran the own checks and the spare tests. The clone had no lock folder
beside it, so the lock check was not applicable there; ``signoff lock`` passes
in the project's checkout. Its final DEFs and GDS are
byte-equal to those of runs 25 (tile) and 26 (top). Figures are those of runs
25 and 26, whose build inputs are those of commit 6dd768a.

.. image:: egt_top_spares.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 1.3
     - checked by
   * - SIGNOFF PASS ``egt_tile`` and ``egt_top`` with ``--release``, every mode
     - required
     - pass (run 27)
     - ``signoff/egt_tile.toml``, ``signoff/egt_top.toml``
   * - setup at SS, every mode, sign-off
     - at least +20 ps
     - tile +35.4 ps (run 25), top +29.3 ps (run 26)
     - goals of both sign-off files
   * - flat setup at SS, flat hold at FF, every mode
     - at least +15 ps and 0
     - +29.6 ps and +9.2 ps (run 26)
     - flat timing in ``make own-checks``
   * - flat ``core_clk`` skew at SS and FF; latest ``core_clk`` arrival at SS
     - at most 75 ps; at most 420 ps
     - 60.2 ps (SS) and 44.6 ps (FF); 402.4 ps (run 26)
     - flat timing in ``make own-checks``
   * - hold cells
     - top at most 4,800, tile at most 1,200
     - top 4,025, tile 427 (run 26)
     - ``tools/hold_buffers.sh`` in ``make own-checks``
   * - block power on the workload (``power_mw``)
     - below 122.6 mW
     - 121.95 mW (run 26)
     - goal of ``signoff/egt_top.toml``
   * - gcell edges over capacity at global route, top and tile
     - none
     - not met at the top: 24 (first global route) and 32 (after repair); tile none (run 26's layout)
     - the route stage's log
   * - spares
     - reach 15 um (tile), 25 um (top); none connected, resized, swapped or
       moved by the flow
     - 12.9 and 21.6 um; every spare as made at each stage and in the final
       DEF (run 26)
     - ``flow/check_spares.tcl``, ``scripts/check_spares.py``
   * - requirement 6, scan shift through all 36 chains, BIST through the TAP
       under 50,000 cycles, four-state check after each reset
     - pass on release 1.3's final netlists
     - pass: 36 chains of 1,403 to 1,406 flops (0.11% over the mean), 117 lockup latches; 2,358 bits shifted, 0 wrong; BIST through the TAP in 5,042 cycles; four-state check after each reset on RTL and netlists (run 26)
     - ``make own-checks``, ``tests/scan/run.sh final``
   * - the bench on RTL and netlists
     - as release 1.2
     - 8.0 hits and 4.0 tags per cycle, latency 19; one lane off 7.0 hits;
       coverage 98.16% of lines; mutants 29 of 30 and 19 of 20 (run 26)
     - bench, gatesim, coverage and mutants in sign-off

Closed in this release: the fold (review row B2), spare groups at both levels
with their checks, each seen to fail on a spoilt layout (review rows B1, B3,
B5 and the rule of B4), the power goal with 0.65 mW of margin, and clock slew
at the typical corner with 12 ps of margin. The lower band's overflow went
from 78 and 114 edges to the figures above, none of them in the band, and the
target of none stays open.
CI from a fresh clone of commit 6dd768a with an empty ``HOME``: 14 passed, 0
failed, 912 s. Open or weak: see the list
under Status.

Release 1.2
-----------

Release 1.2 is the block as commit 10de852 builds it. It adds one function,
the per-lane hit enable LANE_ENABLE at 0x00010 with the flush of a disabled
lane's tile (Specification, Lane enable; design review rows E1 and E2), as a
functional ECO on release 1.1's routed top: release 1.1's RTL, scripts, bench
and constraints are unchanged, the function is the patch
``eco/lane_enable.patch`` that ``make`` applies to a copy of the sources, and
``flow/eco_lane_enable.tcl`` joins the delta to release 1.1's database
(implementation document, Functional ECO of release 1.2; run record 11). It was
made by one command from a fresh clone with an empty ``build/``: ``make
signoff SIGNOFF_OPTIONS=--release`` (run 22, 68 min 53 s wall time), which rebuilt
the tile and release 1.1's top byte-equal to runs 16 and 18 and the ECO top
byte-equal to run 21, ran ``signoff run --release`` on all three (SIGNOFF PASS
egt_tile, 27 checks, egt_top, 29 checks, and egt_top_eco1, 30 checks, each
record check matching runs 16, 18 and 21; the clone had no lock folder beside
it, so the lock check was not applicable there, and ``signoff lock`` passes in
the project's checkout), gathered both hand-off packages of 28 files each
(release 1.2's in ``build/handoff_eco1``, with the tile's files byte-equal to
release 1.1's), shifted all 36 chains of both tops (2,351 and 2,574 bits, none
wrong) and ran the own checks on both. Its figures are those of run 21. Release 1.2's package in
``build/handoff_eco1`` holds the ECO top's GDS, netlists, parasitics, the five
modes' constraints and the scan-chain definitions, and the tile's files
byte-equal to release 1.1's package; its manifest names the release and the
sign-off run that judged each file.

.. image:: egt_top_eco1_cells.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 1.2
     - checked by
   * - SIGNOFF PASS ``egt_top_eco1`` with ``--release``, every mode
     - required
     - pass (run 22)
     - ``signoff/egt_top_eco1.toml``
   * - ``cells_moved``, ``cells_removed``
     - 0
     - 0, 0 (run 21)
     - goals of ``signoff/egt_top_eco1.toml``
   * - ``cells_added``
     - at most 400
     - 283 (run 21)
     - goals of ``signoff/egt_top_eco1.toml``
   * - setup slack at SS, every mode, sign-off
     - at least +20 ps
     - +33.6 ps (run 21)
     - goals of ``signoff/egt_top_eco1.toml``
   * - block power on the workload, ``power_mw``
     - below 122.6 mW
     - 122.585 mW (run 21)
     - goals of ``signoff/egt_top_eco1.toml``
   * - flat setup at SS and flat hold at FF, every mode
     - at least +15 ps and 0
     - +32.0 ps and +8.7 ps (run 21)
     - flat timing in ``make own-checks-eco1``
   * - flat ``core_clk`` skew, SS and FF
     - at most 75 ps
     - 69.8 / 50.6 ps (run 21)
     - flat timing in ``make own-checks-eco1``
   * - latest ``core_clk`` arrival, SS
     - at most 420 ps
     - 381.8 ps (run 21)
     - flat timing in ``make own-checks-eco1``
   * - hold cells at the top
     - at most 4,800
     - 4,446 (run 21)
     - ``tools/hold_buffers.sh`` in ``make own-checks-eco1``
   * - scan shift through all 36 chains, BIST through the TAP, four-state check after reset
     - pass on the ECO netlist
     - pass: 2,574 bits, 0 wrong; 5,042 TAP cycles (run 21)
     - ``make own-checks-eco1``
   * - the tile's final DEF and GDS
     - byte-equal to release 1.1's
     - byte-equal (run 22)
     - ``make handoff-eco1``
   * - ``cells_resized``, ``nets_rerouted``
     - recorded
     - 0, 701 (run 21)
     - ``frozen`` in sign-off

Closed in this release: the lane enable with its flush, specified before the
patch and covered by the bench cases ``lane_register``, ``lane_disable``,
``lane_flush``, ``lane_resets`` and ``lane_rate`` (one lane off: 7.0 hits and
4.0 tags per cycle, latency 19), the base tests keeping their figures (8.0
hits and 4.0 tags per cycle, latency 19), coverage (98.2% of lines) and
mutants on the patched RTL at sign-off's bars; review rows E1 and E2. CI also
applies the patch and runs the patched model tests and the ECO's design, bench,
coverage and mutant checks; from a fresh clone of commit 10de852 with an empty
``HOME`` it passes (15 passed, 0 failed, 954 s). Open or weak: see the list
under Status.

Release 1.1
-----------

Release 1.1 is the block as commit 163056e builds it; the layouts are those
of commit 44a3eb2 and are unchanged since (the later commits removed a tree
step that found nothing to do and shared the own checks' input procedures,
and the final DEFs and GDS stay byte-equal). It recovers the clock
insertion, hold cells and setup margin that release 1.0's clock scheme cost
(cause in run record 09, fixes in run record 10). It was made by one command
from a fresh clone with an empty ``build/``: ``make signoff
SIGNOFF_OPTIONS=--release`` (run 19, 36 min 55 s wall time), which rebuilt both levels,
ran ``signoff run --release`` on each (SIGNOFF PASS egt_tile, 28 checks, and
SIGNOFF PASS egt_top, 30 checks, the record check matching runs 16 and 18),
gathered the hand-off package of 28 files, shifted all 36 chains (2,351 bits,
0 wrong) and ran the project's own checks. Its final DEFs and GDS are
byte-equal to those of runs 16 and 18, so its figures are theirs.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
     - checked by
   * - hold cells, top (at most 4,800)
     - 9,615 (run 13)
     - 4,444 (run 18)
     - ``tools/hold_buffers.sh`` in ``make own-checks``
   * - hold cells, one tile (at most 1,200)
     - 2,501 (run 13)
     - 557 (run 16)
     - ``tools/hold_buffers.sh`` in ``make own-checks``
   * - latest ``core_clk`` arrival at a register, SS, flat (at most 420 ps)
     - 551.1 ps (486.4 to 551.1)
     - 381.6 ps (311.7 to 381.6) (run 18)
     - flat timing in ``make own-checks``
   * - setup slack at SS, top, every mode, sign-off (at least 20 ps)
     - +3.9 ps (run 13)
     - +34.7 ps (run 18)
     - goals of ``signoff/egt_top.toml``
   * - flat setup slack at SS, every mode (at least 15 ps)
     - +2.1 ps
     - +32.3 ps (run 18)
     - flat timing in ``make own-checks``
   * - flat ``core_clk`` skew, SS and FF (at most 75 ps)
     - 64.7 / 42.7 ps
     - 69.9 / 50.9 ps (run 18)
     - flat timing in ``make own-checks``
   * - block power on the workload, ``power_mw`` (below 122.6 mW)
     - 122.60 mW (run 13)
     - 122.51 mW (run 18)
     - goals of ``signoff/egt_top.toml``
   * - tile cell area, ``cell_area_um2`` (below 4,481.8 um2)
     - 4,481.8 um2 (run 13)
     - 4,309.9 um2 (run 16)
     - goals of ``signoff/egt_tile.toml``

Everything that release 1.0 met stays met: SIGNOFF PASS at both levels in
every mode, hold at FF (+9.6 ps in the tile, +8.7 ps at the top), the
die-area goals, the SLVT share, IR drop, the scan and lockup rules, the scan
shift through all 36 chains and BIST through the TAP on the final netlists.
Closed in this release: the eight targets above, the cause of the global
route's overflow (run record 09), and the review rows C1, C3, C4, C5 and C6
(C2 stays open). CI from a fresh clone of commit 163056e with an empty
``HOME`` passes (12 passed, 0 failed, 572 s). Open or weak: see the list under
Status.

Release 1.0
-----------

Release 1.0 is the block as commit 745ea97 builds it; the layouts are
those of commit bb3359f. ``make signoff`` in a checkout of commit 745ea97
rebuilds them. It was made by one command
from a fresh clone with an empty ``build/``: ``make signoff
SIGNOFF_OPTIONS=--release`` (run 14, 52 min 35 s wall time). It rebuilt both levels
to GDS, ran ``signoff run --release`` on the tile and the top, gathered the
hand-off package and its manifest from those runs, shifted all 36 chains of the
handed-off netlists, and ran the project's own checks. Its figures equal those
of run 13 in the targets table.

.. list-table::
   :header-rows: 1

   * - exit criterion
     - figure
     - run
   * - sign-off passes at tile and top in every mode
     - SIGNOFF PASS egt_tile (28 checks) and SIGNOFF PASS egt_top (30
       checks), both with ``--release``; ``signoff/pending`` empty
     - run 14
   * - scan shift through every chain on the final netlist
     - 36 chains, longest 1,405 flops, 2,351 bits, 0 wrong, read from the
       hand-off package's definitions
     - run 14, ``tests/scan/run.sh final``
   * - BIST through the TAP on all 12 SRAMs in under 50,000 cycles
     - 5,042 core cycles from the first TAP step to done, the march 2,560
       cycles, no failing SRAM; a planted stuck cell shows in ``fail_by_sram``
     - run 14, ``make own-checks``
   * - chain balance and lockups (requirement 6)
     - 1,402 to 1,405 flops, longest 0.09% over the mean; 114 lockup latches
       at every tile and clock join
     - run 14, ``scripts/check_scan.py``

The package in ``build/handoff`` holds, for each level, the GDS, the final
netlist and the netlist with supply pins, the parasitics at SS, TT and FF, the
constraints of the five modes written against the final netlist, the
scan-chain definitions, and for the tile its LEF and Liberty at SS, TT and FF.
Its manifest names the sign-off run that judged each file. The scan test
description and the integration notes describe the chains, test-mode entry,
BIST and TAP access.

Closed in this release: the two-group tagging rule (review row S2), the top's
clock distribution (flat skew 64.7 ps at SS and 42.7 ps at FF, against 80.5
and 47.0 before), the hand-off package, and one-command sign-off from a clean
checkout. CI from a fresh clone with an empty ``HOME`` passes (12 passed, 0
failed, 760 s, run 14's record). Open or weak: see the list under Status.

Earlier releases built again
----------------------------

A release builds and signs itself off from its own commit in a fresh clone
with an empty ``build/``: ``git checkout COMMIT`` and then ``make signoff
SIGNOFF_OPTIONS=--release``. The lock holds the RTL and bench of the newest
revision, so an earlier release is built in a clone that has no lock folder
beside it, where the lock check is not applicable (releases 1.0 to 1.2 since
release 1.3, and release 1.4 since release 2.0, whose lock has the folded
bench and the 1.125 GHz limits). Each release was made this way
when it was released. Release 1.2 was built again so after release 1.3
(run 28: a fresh clone of 10de852 with no lock folder beside it, exit 0 in
3,888 s, SIGNOFF PASS egt_tile, egt_top and egt_top_eco1 with ``--release``,
both hand-off packages, scan shift and both sets of own checks); releases 1.0
and 1.1 were not built again. Release 1.4 was built again so after release
2.0 (run 39: a fresh clone of 5e2fb8d with no lock folder beside it, exit 0
in 5,399 s, SIGNOFF PASS egt_tile, egt_top and egt_top_eco2 with
``--release``, both hand-off packages, scan shift, both sets of own checks and
the spare tests, final DEFs and GDS byte-equal to its release run, run 31).
Release 2.0.2 was built again so after release 2.1 (run 47: a fresh clone of
7f466bf with no lock folder beside it, exit 0 in 3,926 s, SIGNOFF PASS
``egt_tile_1125``, ``egt_top_1125``, ``egt_tile`` and ``egt_top`` with
``--release``, the hand-off package, scan shift, the own checks and the spare
tests, every database, layout, netlist, parasitics file, view and stage hash
of both levels byte-equal to its release run, run 43).

RTL freeze
----------

The RTL was frozen at commit d0acf0b and changed after it for one reason, the
review case S2 (the best pairing chosen before merging), which missed
requirement 1. The two-group rule landed at commit 97870c2. Commit 7243d72
then changed a simulation check only, which leaves the synthesized netlists
unchanged, and the RTL is frozen again at 7243d72. The outline fixed at the
first freeze bounds the die: at most 102,803 um2 for the block
(524.448 x 196.020 um) and 7,489 um2 for a tile (121.122 x 61.830 um). The
two-group tile at depth 38 needs 120.204 x 61.560 um, and the block
520.992 x 195.480 um (101,840 um2).

Targets and results
-------------------

Targets from the requirements, against what was measured on release 1.1.
Release 1.3's, 1.4's and 2.0's figures against the same targets are in their sections above.
Sign-off figures come from run 16 (tile, commit 61d958f) and run 18 (top,
commit 44a3eb2) in ``runs/runs.csv``; the tile's layout is the same in both.
Release 1.0's figures are in the release sections above and in run 13, and
release 1.2's ECO top changes those of the top as its section gives.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - tile
     - top
     - source
   * - core clock at SS, 0.63 V, 100 C with 5% OCV, every mode
     - 941 ps, setup slack >= 0
     - +43.4 ps
     - +34.7 ps
     - sign-off runs 16 and 18
   * - hold at FF, every mode
     - slack >= 0
     - +9.6 ps
     - +8.7 ps
     - sign-off runs 16 and 18
   * - flat timing across the hierarchy
     - setup and hold >= 0
     -
     - setup +32.3 ps at SS, hold +8.7 ps at FF, every mode
     - ``make own-checks`` on run 18's netlists and parasitics
   * - core-domain skew across the hierarchy
     - within 100 ps
     -
     - 69.9 ps at SS and 50.9 ps at FF, flat
     - ``make own-checks`` on run 18's netlists and parasitics
   * - hits per cycle, workload
     - 8.0
     - 8.0
     - 8.0
     - bench ``test=workload``
   * - tags per cycle, workload
     - 4.0
     - 4.0
     - 4.0
     - bench ``test=workload``
   * - cluster in to tag out
     - at most 20 cycles
     - 19
     - 19
     - bench ``test=workload``, every cluster exactly 19
   * - cells
     - tile about 25,000, top about 18,000
     - 24,630 synthesized (``WINDOW_DEPTH`` 38)
     - 18,303 synthesized; 249,788 cells in the final netlists over all
       levels
     - sign-off run 18; ``scripts/check_vt.py``
   * - tile shape and utilization
     - 2:1 at 58%
     - 120.2 x 61.6 um, 58.0% at floorplan, 59.7% placed
     -
     - sign-off run 16, flow reports
   * - die area
     - tile at most 7,489 um2, block at most 102,803 um2
     - 7,399.8 um2
     - 101,840 um2
     - sign-off runs 16 and 18, goals
   * - channels between tiles
     - at most 12 um
     -
     - 10 um
     - ``scripts/check_floorplan.py``
   * - SLVT share
     - at most 35% of cells
     - 19.0%
     - 7.4% of its own cells; 17.4% over the block
     - ``scripts/check_vt.py`` on the final netlists
   * - static IR drop at the workload's power
     - 0.6% tile, 1.8% top (3% at 1.25 times full load)
     - 0.27%
     - 1.25%, at 122.51 mW (estimate)
     - sign-off runs 16 and 18
   * - scan chains
     - 36, longest within 5% of the mean, lockups at joins
     - 9 segments of 591 or 592 flops
     - 36 chains of 1,402 to 1,405 flops (0.09% over the mean), 116 lockup
       latches in the final layout
     - ``scripts/check_scan.py`` on the final layouts
   * - scan shift through every chain
     - passes on the final netlist
     -
     - 2,351 bits, 0 wrong, on the final netlists
     - ``tests/scan/run.sh final``
   * - BIST through the TAP, all 12 SRAMs
     - under 50,000 cycles
     -
     - 5,042 core cycles from the first TAP step to the read that shows done,
       the march 2,560 at the SRAM pins, no failing SRAM, on the final
       netlists
     - ``make own-checks``, log ``build/own_checks/bist_netlist/run.log``
   * - DRC and LVS
     - no class of error beyond a stock block's
     - pass
     - pass
     - sign-off runs 16 and 18
   * - mutants
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20 over the RTL
     -
     - sign-off run 18
   * - coverage
     - 90% of lines and branches
     - 98.1% of lines, 97.6% of branches
     -
     - sign-off run 18
