Revision D: power levers judged and the first layouts
=====================================================

Release 2.1 must cut the block's power at full load by at least 5.0 mW at
both grades (at most 143.0 mW at 888 ps and 134.3 mW at 941 ps) on revision
C's function, outline and pins, with every bar of release 2.0 held. Run 44
holds the lever trials, each judged at the tree stage or on a routed layout
and measured by sign-off's own power check with release 2.0.1's window,
workload and count. The tile's trials ran on revision C's top and the top's
trials on revision C's tile, each in a build of its own. Run 45 is revision
D's first layouts with both levels' levers together, signed off in the
checkout.

Tile levers
-----------

Every trial below ran to a routed tile and sign-off's power, IR, slack, clock
and electrical checks at 888 ps. Revision C's layout gave 9.803 mW again, so
sign-off's power repeats exactly.

.. list-table::
   :header-rows: 1

   * - trial
     - change (cumulative)
     - power (mW)
     - tree (mW, cells)
     - setup SS / hold FF (ps)
     - hold cells
     - tile skew (ps)
   * - revision C
     - leaves of 24 sinks within 25 um, slew aim 40 ps
     - 9.803
     - 1.844 (652)
     - +34.0 / +9.2
     - 604
     - 16.0
   * - t1
     - leaves of 40 sinks within 60 um, slew aim 48 ps
     - 9.407
     - 1.494 (411)
     - +34.5 / +8.0
     - 579
     - 16.7
   * - t2
     - t1, every register to drive 1 before the tree, no drive 3 or 4 in
       repairs, registers in the leakage step
     - 9.232
     - 1.421 (440)
     - +5.0 / not run
     - 422
     - not run
   * - t3
     - t2 with the leakage step's take-back mended for escaped register names
     - 9.253
     - 1.422 (440)
     - +34.2 / +2.9
     - 422
     - 18.3
   * - t4
     - t1, registers over drive 2 to drive 2 before the tree, LVT tier at
       30 ps, leakage 45/25 ps, route hold margin 12 ps
     - 9.201
     - 1.436 (447)
     - +28.4 / +9.5
     - 492
     - 24.2
   * - t6
     - t4 with leakage 40/20 ps and the registers resized after the tree
     - 9.237
     - 1.491 (411)
     - +23.4 / +10.3
     - 624
     - 16.8

The slew aim of 40 ps had capped each leaf at about nine registers. With
48 ps, which ``max_sink_slew`` of 60 ps still covers at the typical corner,
the leaves take up to 40 registers and the tree falls from 652 to 411 cells
(0.35 mW). Registers of drive 3 and 4 draw about half again the clock power of
drive 2, and 122 of them sat on the tile's register paths, so they come down
to drive 2 once the tree stands (0.17 mW). Resized before the tree (t4, t5),
they gave a tree of 24.2 ps skew and one tree pin at 55.0 ps of slew, so t6
resizes after it and keeps revision C's skew. t2 left a path at -1.9 ps
because the leakage step's take-back compared the timer's register names with
the database's, and names with escaped bus indices never matched. That fault
stood in revision C's flow as well, where no register was swapped, and is
mended. Not taken: LVT tree buffers (25 to 30 ps more latency and more power),
LVT leaf buffers only (13 ps more spread), a BUFx8 root, BUFx4 and BUFx8
only, 64-sink leaves, ``max_skew`` of 15 or 20 ps, and the router's power
recovery in ``repair_timing``, which took itself back with a 20 ps margin and
gave about 1% for 15 ps of setup without one.

Top levers
----------

The top's trials ran on revision C's tile views. "est" is an estimate from the
flow's database with sign-off's workload activity, which read 30.34 mW for
revision C against sign-off's 30.72 mW.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top's own cells (mW)
     - setup / hold (ps)
     - hold cells
     - result
   * - revision C
     -
     - 30.72
     - +24.1 / +9.0 (sign-off)
     - 4,759
     -
   * - t1, t2, t3
     - downsizing cells with 40 to 60 ps of setup slack at the tree stage or
       on global routes
     - est 28.7 to 30.4
     - -0.4 to +23.1
     - 4,392 to 4,763
     - not taken: the global route's repair put the buffers back, or setup
       failed after the ECO rounds
   * - t4
     - downsizing on the extracted wires of the ECO stage, 40 ps margin, then
       an ECO route of the touched nets
     - 28.99
     - +23.7 / +9.2
     - 4,759
     - block 146.28 mW
   * - t7
     - t4 with registers, the slowest flavour at the chosen size, and a hold
       guard of 9 ps through the cell and its input drivers
     - est 27.91
     - +25.3 / +9.1
     - 4,759
     - taken
   * - t5, t8, c4, t12
     - LVT tree cells in the builder or swapped in after it
     - est 26.9 to 29.4
     - +8.2 to +25.0
     - up to 6,306
     - not taken: hold cells over 4,800, or 68.5 ps of leaf slew at the
       typical corner
   * - c2, t10
     - no BUFx12 in the tree (56 gate copies instead of 288), three ECO rounds
     - 27.81
     - +25.0 / +9.1 (sign-off)
     - 4,636
     - block 145.11 mW; electrical failed on a recovered driver of an output
       port (433 ps of slew at ``tag_data[123]``)
   * - t16
     - t10 with the drivers of output ports kept
     - 28.01
     - flat +22.7 / +9.1
     - 4,636
     - block 145.30 mW at 888 ps, 136.49 mW at 941 ps

Sign-off loads the output ports harder than the flow's constraints, so their
drivers keep their size (0.18 mW). A margin of 30 ps instead of 40 ps gave
only 0.05 mW more. Longer repeater spacing through ``repair_design
-max_wire_length`` buffered more nets, not fewer, and the bus's middle stage
keeps about +31 ps once recovery has run, with its repeaters mostly BUFx2, so
the bus repeaters were not changed further. The bus-input hold cells were not
tried.

Registers clocked while they hold
---------------------------------

``make power-holding`` traced the top's 2,108 holding flip-flops (1.02 mW) to
single registers (``doc/holding_registers.rst``). Only 367 of them can take a
new gate, through 24 gates in six modules, for about 0.40 mW, and the tile
has none. The layout levers above reach the target without them, so no RTL
changed.

Revision D's first layouts
--------------------------

Both levels' levers together first left the top short. With revision D's
tile views the top placed anew, and without BUFx12 its register tree came
387 to 412 ps late at the tree stage (295 to 317 ps in revision C). An SRAM
clock pin reached 421.8 ps at SS and the lanes' SRAM reads into
``out_data_q`` failed by 4.3 ps. With BUFx12 back in the tree, three ECO
rounds left those reads at +8.9 ps and the recovery at +8.2 ps, under the bar
of +10 ps:

.. code-block:: text

   239.8  625.7 v g_lane[2].u_lane.u_sram.u_ram/rd_out[34] (fakeram_256x64)
    ...   five max_length buffers, the lane's correction adder
         1194.4   data arrival time
   339.2 1227.2   clock network delay (propagated)
   -32.6 1202.6   library setup time
           8.2   slack (MET)

A read spends 240 ps in the macro, while the paths into the SRAMs kept +28 ps
of setup and +26 ps of hold. The SRAM clock pins therefore aim 10 ps before
the register mean (``sram_lead``). On that layout the routed top had +39.8 ps
before the ECO stage, so no repair round ran, and the recovery left +30.3 ps
in the flow.

Run 45 signed both levels off in the checkout with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``egt_tile_1125``
     - ``egt_tile``
     - ``egt_top_1125``
     - ``egt_top``
   * - verdict
     - PASS (27)
     - PASS (27)
     - PASS (29), goals 10 of 10
     - PASS (29), goals 10 of 10
   * - power at full load, revision C to D
     - 9.803 to 9.237 mW
     - 9.167 to 8.633 mW
     - 148.02 to 141.32 mW
     - 139.05 to 132.72 mW
   * - static IR drop at full load
     - 0.346%
     - 0.326%
     - 1.250%
     - 1.179%
   * - setup at SS, hold at FF
     - +23.4, +10.3 ps
     - +76.4, +10.3 ps
     - +25.4, +8.7 ps
     - +62.4, +8.7 ps
   * - cell area
     - 4,390.4 um2
     - 4,390.4 um2
     - 5,604.0 um2
     - 5,604.0 um2

The own checks on sign-off's final netlists and parasitics: flat setup
+23.2 ps at 888 ps (in tile 1's compare) and +60.2 ps at 941 ps, flat hold
+8.7 ps at ``u_bus.west_q[141]``, ``core_clk`` skew 67.6 ps at SS and
50.0 ps at FF, latest arrival 388.1 ps, hold cells 4,145 (top) and 624
(tile), SLVT 13.7% (tile), 8.9% (top) and 13.0% (block). The outline and all
188 tile and 1,691 top pins equal revision C's final DEFs and the tile's LEF
(``scripts/compare_pins.py``, 0 differences). The top's first global route has
16 gcell edges over capacity, none in the lower band or a tile, and the route
stage 15 after repair, one of them in the lower band (revision C: 41 and 34,
one in the band). Spares keep release 1.3's grid: 18 groups in the tile
(farthest cell 12.9 um) and 59 at the top (21.7 um), none connected, resized
or moved. The hand-off package of revision D was gathered from run 45 ("41
files in build/handoff, each the one that sign-off judged") and its tests
passed; scan shift on its netlists checked 2,358 bits with 0 wrong; the
window check, the four-state checks and the BIST runs on the final netlists
passed. Excerpts: ``runs/reports/revision-D_*_signoff.txt`` and
``runs/reports/revision-D_own_checks.txt``.

.. image:: ../doc/egt_top_congestion_revd.png
   :width: 600

The breakdown of revision D beside revision C stands in the implementation
document (section Power at full load, Revision D as measured), and the
report itself in ``runs/reports/release-2.1_power_report.txt``.

Not run or not met
------------------

- Release 2.1 was not released by these runs: its release run from a fresh
  clone (run 46) and release 2.0.2 built once from its commit (run 47) came
  later, in run record 21. CI from a fresh clone of 67d2009 with an empty
  ``HOME`` passed its 14 steps in 677 s.
- The aim (141.0 and 132.4 mW) is missed by 0.32 mW at each grade; the
  target is met.
- One gcell edge over capacity in the spine's lower band after repair, as in
  revision C, so that bar is not met; no change aimed at it.
- Each lever was judged on one placement and one thread count; the top's
  closure on revision D's tile rests on the SRAM lead of 10 ps.
- Flat hold is +8.7 ps at a bus input register (revision C +9.0 ps), and
  the lanes' SRAM reads depend on the SRAM lead of 10 ps.
