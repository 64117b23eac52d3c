Release 1.3: the spine's lower band at global route
===================================================

Run 23 builds the top of revision B from the folded RTL (commit e82f9ce) with
the tile as built, through ``make egt_top-route`` and ``make egt_top-final``,
at the flow's pinned thread counts (8 at the top, 4 in the tile). Each change
below was judged on the two global routes of the route stage: the first, on
the tree's database, and the incremental one after setup and hold repair. The
nets over the hot gcells come from ``make egt_top-global-route`` and
``scripts/congestion_nets.py``, which repeat the first global route from the
tree's database. The baseline's figures were taken with the same commands
before they were committed.

Cause
-----

The baseline's first global route leaves 78 gcell edges over the adjusted
capacity and the one after repair 114, all horizontal::

  [INFO GRT-9010] 78 gcell edges exceed the adjusted capacity by 78 tracks; all have free tracks.
  [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 114 tracks; all have free tracks.

The report of the first route lists 66 gcells. 43 of them lie at column 1's
table (x = 171.6 to 179.6 um), down the whole height of the lower band and up
its pin edge, 13 in the band under lane 2's SRAM (x = 275.9 to 282.1 um), 4
under lane 5's pin edge and 3 at the west end. 809 nets cross them:

.. list-table:: Nets over the hot gcells of the baseline's first global route
   :header-rows: 1

   * - sorted by
     - nets
   * - driver
     - buffer 518, register or logic 154, clock tree 64, SRAM 57, port 6,
       lockup latch 5, tile pin 5
   * - what drives the net ahead of its buffers
     - SRAM read data 263, logic 237, pass-through bus 212, clock 64, tile
       pin 9, scan ports 13, lockup latch 7, other 4
   * - horizontal guides in the hot gcells, by layer
     - M2 401, M4 410, M6 454

The repair buffers are not a cause of their own: they sit on the long nets
that cross the SRAM columns. Those are the read data of the SRAMs, whose
``rd_out`` pins fill the lowest 18.2 um of a lane SRAM's pin edge and 16.4 um
of a table's, on their way to the table read-back multiplexer and the BIST
compare and lane logic that the placer spreads along the spine; the
pass-through bus, whose end registers fill the whole height of the spine, so
that about a third of its bits run in the lower band; and the logic between
them. The tile result pins and the tag streams are a small part. Below M5 the
lower band is the only way past a column's SRAMs, and it also held 3,217
placed cells under the SRAMs (1,521 repair buffers, 919 logic cells, 771
flip-flops), whose own wires and pins took its tracks. Across a vertical cut
through column 1's table the lower band carried more horizontal guides than
the SRAM rows above it and the upper band:

.. list-table:: Horizontal guides across x = 176 um, first global route
   :header-rows: 1

   * - part of the spine
     - baseline
     - after the fix
   * - lower band (66.7 to 77.8 um)
     - 508: SRAM read data 168, logic 164, bus 122, clock 40
     - 353: SRAM read data 180, logic 87, bus 71, clock 4
   * - SRAM rows (M6 over the SRAMs)
     - 418
     - 398
   * - upper band (119.8 to 128.8 um)
     - 189
     - 195

Attempts
--------

.. list-table:: Route stage of the top, run 23
   :header-rows: 1

   * - build
     - edges over, first route / after repair
     - worst slack after repair, setup / hold
     - hold cells / setup buffers at routing
   * - baseline, e82f9ce
     - 78 / 114
     - +33.4 / +9.5 ps
     - 3,388 / 945
   * - 1: bus ports and end registers only from the SRAM row's lower edge up
       (not kept)
     - 35 / 87
     - +25.7 / +9.2 ps
     - 2,924 / 1,091
   * - 2: no rows in the lower band under the SRAMs, e6d8aef
     - 20 / 20
     - +41.0 / +10.0 ps
     - 2,098 / 0
   * - 3: and the bus port buffers in the bus regions, 808f539
     - 20 / 24
     - +31.6 / +10.1 ps
     - 2,182 / 0

The first attempt kept the bus out of the lower band by its ports and end
registers. The bus in the band across x = 176 um fell from 122 to 69 guides
and the middle columns cleared, but 31 of the 34 gcells in the first route's
report moved to the west end, where lane 0's SRAM begins 0.5 um east of the west bus region
and the bus, squeezed into 51 um of height, had to pass it over the SRAM on M6
or in the upper band.

The second attempt empties the lower band under every SRAM and its 2 um halo
(``flow/floorplan_top.tcl``), so the band there is a routing channel. No hot
gcell is left in the lower band. The 20 that remain lie at the west end: the
bus input buffers are not in the bus region, and those that had stood in the
band beside lane 0's SRAM, with no rows there now, moved east of it (about 130
at x = 24 to 32 um), so that these bus inputs crossed the SRAM's span twice
(bus input wiring across x = 12 um in the lower band rose from 29 to 239
guides).

The third attempt puts each port buffer into the region of the cells that it
serves when they all lie in one (``flow/legalize.tcl``). The 288 bus input
buffers and the 36 scan input buffers of the chains that start at the bus
registers now stand in the west bus region, and the west end clears. The bus
output buffers stay out of the east region, since an inverter outside it
drives each of them. The 20 and 24 edges left are one track over each, at 8 SRAM edges
inside the SRAM rows, where only M6 runs horizontally (6 to 9 tracks a
gcell): 142 nets cross them, 47 of the bus, 40 logic, 33 SRAM read data and 10
clock nets, on M6 (148 guides) and M4 (10).

.. figure:: ../doc/egt_top_congestion_before.png
   :width: 640

   Gcells over capacity in the route stage's report after repair, baseline of
   run 23 (e82f9ce): 102 gcells, 114 edges.

.. figure:: ../doc/egt_top_congestion_after.png
   :width: 640

   The same after the third attempt (run 23, 808f539): 24 gcells, each one
   track over, none in the lower band.

Result
------

The third attempt is kept. The target of no edge over capacity is not met at
the top; the tile's two global routes have none (its route stage, run again
in the worktree, gives a byte-equal database). The die is unchanged at
520.992 x 195.480 um. Detailed routing leaves no marker in any build.

.. list-table:: The top to its final stage, run 23
   :header-rows: 1

   * - build
     - setup / hold, extracted
     - cells, area
     - worst clock slew
   * - baseline, e82f9ce
     - +20.8 / +9.2 ps
     - 37,194, 5,983.3 um2
     - 61.1 ps at ``clkbuf_leaf_3__09196_/A``
   * - attempt 2, e6d8aef
     - +30.2 / +8.7 ps
     - 34,277, 5,823.4 um2
     - 65.0 ps at ``clkbuf_trunk_5/A``
   * - attempt 3, 808f539
     - +30.1 / +7.8 ps
     - 34,395, 5,826.2 um2
     - 68.1 ps at ``clkbuf_trunk_5/A``

The final stage stops on its clock slew check (60 ps) in every build, the
baseline included. With the lower band emptied, the wiring of the upper band
grew (across x = 280 um from 270 to 343 guides), and the trunk's branch from
``clkbuf_trunk_1`` to ``clkbuf_trunk_5`` in that band was routed in part on
M2 and M3 (10.4 um and 8.0 um, against 0.1 and 0.2 um before). Holding the
trunk's nets to M5 to M7 with the router's own per-net layer command brought
it to 58.5 ps and the final stage passed (first route 18, after repair 17); a
clock layer range of M5 to M7 for every net above the registers gave 64.1 ps.
Neither is kept, since the first is not an OpenROAD command and the second did
not cure it.

Not checked
-----------

Sign-off was not run, so power and sign-off's clock slew at the typical corner
are unmeasured; the final layout has 2,799 fewer cells than the baseline's.
The spare-cell stage was not part of these builds, and spare groups would find
no rows in the lower band under the SRAMs. Moving the SRAM row up by one
placement step, the tiles' result pin order and the tag streams' layers were
not tried: the tile pins and the tag streams are a small share of the hot
nets, and the overflow left is over the SRAM rows, which the row's place does
not change.
