Release 2.0: closure at 888 ps
===============================

Runs 33 to 36 take the first layout at 888 ps (run record "Release 2.0: the
first layout at 888 ps") to one layout of each level that passes sign-off's
timing at 888 ps with the release's margins and the project's own checks.
Each run changed one cause, found in the reports of the run before. Figures
from the flow are its final stage's; sign-off's come from ``--only timing``
runs of ``egt_tile_1125`` and ``egt_top_1125``; the own checks are ``make
own-checks`` on those runs' netlists and parasitics.

Tile clock tree (run 33)
------------------------

One leaf buffer drove twelve clock gates over 36 um, and the clock slew at
the largest of them reached 65.3 ps at the typical corner. The tree builder
now bounds a leaf's span to 25 um (``-sink_clustering_max_diameter``) and the
slew at every sink, clock gates included, to 60 ps at SS
(``-max_sink_slew``). The tile's worst clock slew fell to 46.5 ps at the
typical corner and its flow setup to +21.9 ps. The tile's registers came
10 ps earlier in its own tree (mean 78.5 ps against 88.2 ps in release 1.4),
which the top's trunk allowance had to follow (run 36).

Outline and pins (run 34)
-------------------------

Release 2.0 keeps release 1.4's outline and pins. The tile takes release
1.4's outline from its settings (120.204 x 61.56 um, 58.8% before placement
against 58.0%) in place of the one that its utilization gives. Both levels
place their pins from pin tables that ``scripts/pin_table.py`` wrote from
release 1.4's final DEFs (``flow/pins``). ``place_pin`` centres a pin on its
location and widened the top's odd-width M6 pins by one unit, so each pin's
box is drawn as given. ``scripts/compare_pins.py`` then found the outline and
all 188 tile pins and 1,691 top pins, with their layers and shapes, equal to
release 1.4's LEF and DEF.

With release 1.4's pins the top's flow setup fell from +26.2 ps to +1.1 ps,
and sign-off's timing read +1.9 ps on the half-cycle path from
``scan_lockup_14_52`` into tile 5's ``scan_in[5]``:

.. code-block:: text

   0.4440  clock core_clk (fall edge)
   ...     clkbuf_root_delay (3), builder tree, clkbuf_leaf_pad_18, clkbuf_leaf_102
   0.8787  scan_lockup_14_52/CLK (DLLx3_ASAP7_75t_SL)
   0.9541  g_tile[5].u_tile/scan_in[5]
   1.0689  g_tile[5].u_tile/clk
  -0.0894  library setup time
   0.0019  slack (MET)

The tile (+34.0 ps) and every other group of the top (+17.2 ps or more) met
the release's margin.

Lockup leaves (run 35)
----------------------

The lockup latch's leaf had a delay buffer from the step that pads leaves
ahead of the register mean, and came to 435 ps at SS, the latest clock pin of
the top, since the estimate at placement had it early and routing did not. A
lockup latch needs no alignment with the register mean: it closes half a
cycle after its chain's last register. Leaves of lockup latches now get no
delay buffer. Sign-off's setup at 888 ps rose to +19.4 ps (another lockup into
tile 2) with hold +8.9 ps, but the own checks failed flat skew: 81.4 ps at SS
against 75 ps. The earliest pin was a tile register at 325.6 ps and the
latest a top register at 407.0 ps; by segment, the tiles' registers came
14 ps before the top's (means 361.4 ps and 375.3 ps at SS).

Trunk allowance (run 36)
------------------------

The top aims the tiles' clock pins ahead of the top's register mean by the
delay that routing adds to the trunk after placement (the trunk allowance,
40 ps since release 1.3). At 888 ps routing added 31 ps: the tile pins came
24.5 ps after their estimate (mean of eight) and the tile's own tree 6.5 ps.
With the allowance at 31 ps the register tree has two delay buffers at its
root instead of three, the whole tree comes about 20 ps earlier, and the
tiles' registers meet the top's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 35 (40 ps)
     - run 36 (31 ps)
     - target
   * - sign-off setup at SS, 888 ps
     - +19.4 ps
     - +24.1 ps
     - at least +10 ps
   * - tile register arrival at SS, min/mean/max
     - 339.5/361.4/378.6 ps
     - 333.9/349.4/361.2 ps
     -
   * - top register arrival at SS, min/mean/max
     - 353.6/375.3/407.0 ps
     - 333.3/353.7/386.5 ps
     -
   * - flat core_clk skew at SS / FF
     - 81.4 / 61.2 ps
     - 66.6 / 50.8 ps
     - at most 75 ps
   * - latest core_clk arrival at SS (flat)
     - 407.0 ps
     - 387.5 ps
     - at most 420 ps
   * - flat setup at SS, 888 ps / 941 ps
     - +14.7 ps / not run
     - +26.4 ps / +58.2 ps
     - at least +5 ps at 888 ps
   * - flat hold at FF
     - +8.8 ps
     - +9.0 ps
     - at least 0
   * - hold cells, top / tile
     - 4,891 / 604
     - 4,759 / 604
     - at most 4,800 / 1,200
   * - gcell edges over capacity, first pass / after repair
     - 19 / 23
     - 41 / 34
     - at most 24 / 32
   * - of those in the lower band, in a tile
     - 0, 0
     - 1, 0
     - 0, 0

The own checks of run 36 pass: flat timing at both grades (setup floor 5 ps
at 888 ps and release 1.1's 15 ps at 941 ps), SLVT 19.7% of the tile's cells,
8.4% of the top's and 18.1% over the block, the spare groups (farthest cell
13.0 um in the tile and 21.7 um at the top), the hold cell counts, the
four-state check after each reset on RTL and netlists and BIST through the
TAP (5,042 cycles, and the stuck SRAM found). The own flat timing check's
setup floor had been release 1.1's 15 ps for the only grade; run 35's +14.7 ps
at ``cluster_ready[5]`` fell under it, and the floor now follows the grade.

The allowance trades the global route: the earlier tree of run 36 moved
repair and hold buffers, and the first global route went from 19 to 41 gcell
edges over capacity (23 to 34 after repair), each one track over at SRAM edges
inside the SRAM rows, one of them in the lower band at (232, 72) um, none in a
tile (``scripts/congestion_bands.py`` by gcell centre). Release 1.4 had 24 and
32. The count has moved between 16 and 41 over the five top layouts at
888 ps, with no change aimed at it. The target is not met; run 35's layout
met it but not the skew, which sign-off's and the integration's clocking
depend on.

Not run or not met
------------------

- Gcell overflow at the top (above).
- Each setting was judged on one placement; the top's flow slack moved from
  +1.1 to +26.2 ps between runs that changed only pins or the tree.
- The flow's global route reports no gcell list for its first pass alone;
  the counts come from its log, and the locations from the report, which the
  repair's second global route writes.
