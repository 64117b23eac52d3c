Power grid
==========

The block is fed from bumps on a 50 um array over its whole area. The top
carries both rails in a dense mesh on M8 and M9, M7 straps take the supply down
to the tiles' M6 straps and to the spine's grid, and each tile brings its supply
up to M6 straps, which are its supply pins. The mesh was sized by a static IR
run on the grid of each level before the first placement (``make ir-early``).

Drop budget
-----------

The specification allows 3% of static drop per rail at 1.25 times full-load
power. Drop scales with current, so this is 2.4% at the power of the workload
that sign-off measures. The drops of the two levels add, and the budget is
shared as follows.

======== ======== =================== =====================================
level    share    at 0.7 V (typical)  measured at
======== ======== =================== =====================================
top      1.8%     12.6 mV             spine cells, SRAM pins, tile pins
tile     0.6%     4.2 mV              tile cells, fed over the M6 pins
======== ======== =================== =====================================

Bumps
-----

The die is 524.4 x 196.0 um. The array has 11 columns and 4 rows at a 50 um
pitch, centred on the die (columns from x = 12.2 um, rows from y = 23.0 um), so
that opposite edges have equal margins. The early run below was made on the
earlier die of 524.4 x 183.9 um, before the spine grew from 50 to 62 um; the
array had the same 11 by 4 bumps there. VDD and
VSS alternate along rows and columns, which gives 22 bumps a rail, each rail's
bumps 100 um apart along a row and 70.7 um apart on the diagonal. Each bump has
a 16 um pad on M9. The grid stage draws the rail's supply pin on every M9 strap
of that rail under the pad, so that the whole pad feeds the mesh, and sign-off
feeds each rail over these pins.

Estimated currents
------------------

The architecture estimates about 90 mW at the typical corner, 32 mW of it in
the SRAMs (3 mW for each 256x64 and 2 mW for each 256x32). The remaining 58 mW
of logic is split by the placed cell area of the first placement (4,270 um2 a
tile, 5,200 um2 of the top's own cells).

================= ======= ========= ========== ================================
region            count   mW each   mA each    where the current is drawn
================= ======= ========= ========== ================================
tile              8       6.3       9.0        the tile's M6 pins
256x64 SRAM       8       3.0       4.3        the macro's M4 supply pins
256x32 SRAM       4       2.0       2.9        the macro's M4 supply pins
spine cells       1       7.7       11.0       spread evenly over the spine rows
total                     90.1      129
================= ======= ========= ========== ================================

At the tile level the 6.3 mW is spread evenly over the tile's rows. Cells are
not placed when the run is made, so the run sets them in row order over the
region that placement fills. Resistances are the kit's per square and per cut.
The kit gives M8 and M9 none, so they take M7's 0.401 ohm a square.

Grid
----

============ ========= ============ =========== ======================================
layer        width um  spacing um   pitch um    role
============ ========= ============ =========== ======================================
M1, M2       0.018                  0.54        rails on the rows
M5           0.12      0.072        5.4         straps, tile and spine
M6           0.288     0.096        5.4         straps, the tile's supply pins
M7           0.544     0.8          10.8        straps over the whole die
M8           1.8       1.2          6.0         mesh, horizontal
M9           1.8       1.2          6.0         mesh, vertical, bump pads
============ ========= ============ =========== ======================================

The pitch is that of one rail, whose strap is followed by the other rail's at
the given spacing. The vias between M6 and M7 use a cut pitch of 0.078 um and
those between M8 and M9 one of 0.114 um, because the default arrays break the
cut spacing rules there. The SRAMs' M4 pins join the spine's M5 straps.

M8 and M9 carry no signals, so their straps are set near the layers' 2 um
maximum width. The spacing of
1.2 um keeps the 1 um rule for wide wires. A rail pitch of 6 um puts two or
three straps of each rail under every pad. Runs of the early IR script on the
top with other meshes gave the following worst drops (the 256x32 SRAM pins were
the worst point in each).

======================= ========== ============
M8 and M9 straps        M7 pitch   worst drop
======================= ========== ============
1.6 um every 12.8 um    5.4 um     1.17%
1.6 um every 8.0 um     5.4 um     0.82%
1.6 um every 6.4 um     5.4 um     0.73%
1.6 um every 6.4 um     10.8 um    0.84%
1.8 um every 6.0 um     10.8 um    0.77%
======================= ========== ============

A rail pitch of 25.6 um leaves some pads without a strap of their rail, which
stops the grid stage. The M7 pitch of 10.8 um costs about 0.1% of drop and
leaves twice as many M7 tracks for the ports and the buses that cross the
tiles.

Results
-------

Both figures come from ``make ir-early`` (``flow/ir_early.tcl`` on the grid
stage's database of each level), at the currents above.

======== ====== ================ =============== ============= ==========
level    rail   cells            256x32 SRAM     256x64 SRAM   tile pins
======== ====== ================ =============== ============= ==========
top      VDD    0.35% (2.5 mV)   0.75% (5.3 mV)  0.57%         0.31%
top      VSS    0.35% (2.4 mV)   0.77% (5.4 mV)  0.57%         0.29%
tile     VDD    0.12% (0.8 mV)
tile     VSS    0.13% (0.9 mV)
======== ====== ================ =============== ============= ==========

The worst drop at the top is 0.77% against its 1.8% share, and inside a tile
0.13% against 0.6%. A tile cell therefore sees at most about 0.44% from the
bumps. Drop is linear in current, so the top's mesh holds up to about 2.3 times
the estimated power. With three times the estimate the run reports 2.30% at the
256x32 SRAMs and fails. The worst points are the SRAMs, whose M4 pins reach the
grid only through the spine's M5 straps. About 0.4% of their drop is local to
the macro, so denser M5 straps over the SRAMs are the first change if the
workload's measured power grows.

At full load
------------

Sign-off's power and IR checks at full load (runs 42 and 43, section Power at full
load of the implementation document) put the block at 148.02 mW at 888 ps and
139.05 mW at 941 ps, about 1.6 times the estimate above. A tile draws 9.80 mW
at 888 ps against the estimated 6.3 mW, the twelve SRAMs 38.88 mW against
32 mW, and the spine's cells 30.72 mW against 7.7 mW. Static drop at that
power is 1.12% at the top and 0.38% inside a tile at 888 ps (1.05% and 0.36%
at 941 ps), within the 1.8% and 0.6% shares. The worst points have moved from
the SRAM pins to the spine's cells (a slew repair buffer at 288, 81 um on VDD
and a leaf clock buffer at 28, 80 um on VSS), since the
SRAMs now draw their Liberty's 3.2 mW each and the tiles twice their
whole-run average. Drop is linear in current, so the top holds about 1.6
times the full-load power at 888 ps before its share runs out.
