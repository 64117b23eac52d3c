Where release 1.0 spends its clock and hold margin
==================================================

This record reads release 1.0's final layouts (run 13, commit bb3359f;
byte-equal to release run 14) to find why the top carries 9,615 hold buffers,
why ``core_clk`` reaches its last register 551.1 ps after the pin at SS, and
where the worst paths and the global route's overflow come from. Nothing was
rebuilt. The hold buffers were counted with ``tools/hold_buffers.sh`` on the
cts, route, eco and final databases of each level with sign-off's SS and FF
parasitics, and the clock insertion with ``tools/clock_insertion.sh`` on
sign-off's netlists and parasitics of both levels, timed flat in the
functional mode.

Cause
-----

The top's clock is deep because the tiles hang on a trunk of their own. The
trunk reaches the tile pins at 280 to 294 ps at SS, and the tile adds its own
tree of 237 ps on average, so the top's register tree is held back by 103.8 ps
of root delay cells to meet the tiles. Launch and capture of a path between a
tile and the top then share only the clock pin: on the worst setup paths the
common part is zero, clock reconvergence takes nothing back, and the 5%
derate works on about 1 ns of insertion (51 ps at SS).

The same depth drives hold. Half of the top's buffers (4,806) sit on scan hops
between registers of different clock leaves, since the chains are ordered by
placement before the tree is built and only 1,897 of 7,671 register to
register hops share a leaf. Another 2,822 sit behind input ports, 1,423 of
them on ``bus_in`` into ``u_bus.west_q`` (about five a bit). The ports'
minimum delay is 0 from the mean clock arrival, so the whole hold requirement
of such a path falls inside the block. Every endpoint that has hold buffers
is worst at FF. About a quarter of the buffers were asked for by the flow's
margins alone.

Hold buffers
------------

The flow repairs hold once per stage with the merged constraints
(``scan_en`` and test mode free) and both corners loaded, so no single mode
or corner asked for a buffer. The table gives, per class, the mode whose
sign-off check times the path and the stage whose database first holds the
buffer. The class follows the worst hold path through the last buffer of the
chain. All classes have their worst endpoint slack at FF.

.. list-table:: Hold buffers on release 1.0's final layouts
   :header-rows: 1

   * - class
     - mode
     - top
     - top cts / route
     - tile
     - tile cts / route
   * - scan hop within one clock leaf
     - shift
     - 18
     - 18 / 0
     - 1
     - 1 / 0
   * - scan hop between clock leaves
     - shift
     - 4,806
     - 2,200 / 2,606
     - 2,145
     - 1,811 / 334
   * - chain join at a lockup latch
     - shift
     - 394
     - 91 / 303
     - 0
     - 0 / 0
   * - functional register to register
     - func, capture
     - 229
     - 75 / 154
     - 46
     - 33 / 13
   * - from an input port
     - func, capture (``scan_in``: shift)
     - 2,822
     - 2,146 / 676
     - 309
     - 309 / 0
   * - to an output port
     - func, capture
     - 138
     - 0 / 138
     - 0
     - 0 / 0
   * - ``core_clk`` and ``axi_clk`` crossing
     - func, capture
     - 319
     - 164 / 155
     - 0
     - 0 / 0
   * - into or out of a tile pin
     - func, capture
     - 428
     - 33 / 395
     - 0
     - 0 / 0
   * - SRAM pin
     - func, bist
     - 461
     - 339 / 122
     - 0
     - 0 / 0
   * - total
     -
     - 9,615
     - 5,066 / 4,549
     - 2,501
     - 2,154 / 347

The ECO stage added none at either level. At the top the input port class is
``bus_in`` into ``u_bus`` (1,423), ``cluster_data`` into the column registers
(657), ``scan_in`` into ``u_bus`` (170) and AXI write data (63). The output
port class is ``bus_out`` alone. The tile boundary class is the tiles' result
pins into the column registers (``g_column[1]`` 213, ``g_column[2]`` 146). The
scan hops between leaves are in the tag columns (``g_column[2]`` 1,525,
``g_column[1]`` 1,329, ``g_column[3]`` 1,322). In the tile they are in
``u_window`` (1,420 of 2,145), and its input port class is ``cluster_data``
and ``hit_data``. The quick count before this run, which classed chains by
their final sink pin, had placed the ``bus_in`` buffers among the functional
ones.

Clock insertion
---------------

Arrival of ``core_clk`` without derates, from the block's clock pin, over
every register of both levels (7,906 in the top, 42,592 in the tiles):

.. list-table:: Insertion by segment, min / mean / max in ps
   :header-rows: 1

   * - register
     - segment
     - SS
     - FF
   * - tile
     - pin to tile pin (trunk)
     - 280.3 / 285.3 / 293.6
     - 177.1 / 183.3 / 191.8
   * - tile
     - tile pin to clock gate or leaf driver
     - 68.2 / 122.6 / 210.1
     - 45.0 / 79.3 / 133.3
   * - tile
     - gate or leaf driver to register
     - 22.2 / 114.9 / 175.8
     - 12.1 / 69.6 / 109.0
   * - tile
     - total
     - 505.2 / 522.8 / 540.5
     - 317.4 / 332.2 / 349.0
   * - top
     - pin through the root delay cells
     - 103.8
     - 63.0
   * - top
     - builder tree to clock gate or leaf driver
     - 245.8 / 339.3 / 395.3
     - 161.3 / 220.6 / 258.5
   * - top
     - gate or leaf driver to register
     - 22.4 / 74.8 / 168.7
     - 14.1 / 45.4 / 103.0
   * - top
     - total
     - 498.1 / 517.9 / 551.1
     - 314.0 / 329.0 / 350.8

The latest arrival is 551.1 ps at SS at
``g_column[0].u_cluster.g_port[1].data_q[3]``, as in release 1.0's flat
check. The tile pins lie 280.3 (``g_tile[2]``) to 293.6 ps (``g_tile[4]``).
In sign-off's path to ``g_tile[5]`` the trunk's four stages reach
154.7 ps, five balance buffers ahead of the feed add 122 ps and the feed
22 ps. The padding ahead of the tile feeds and the root delay cells together
hold about 225 ps of the insertion at SS. ``tools/clock_insertion.sh`` fails against the target of
420 ps for release 1.1::

  clock: func ss latest core_clk arrival 551.1 ps at g_column[0].u_cluster.g_port[1].data_q[3]$_DFF_P_/CLK
  clock insertion FAIL: latest core_clk arrival 551.1 ps at ss, above 420 ps

Worst paths
-----------

.. list-table:: Worst setup paths of the top at SS, sign-off and flat
   :header-rows: 1

   * - check
     - slack
     - path
     - launch / capture clock
     - common
     - derate on the rest
   * - sign-off func, capture, bist, tap
     - +3.9 ps
     - ``g_tile[5].u_tile`` to ``scan_lockup_16_56``
     - tile pin 299.4 / 521.9 (fall)
     - none
     - about 50 ps
   * - sign-off shift
     - +648.3 ps
     - ``u_tap.test_mode_q`` to ``u_test_mode_core.stage1_q``
     - ``tck`` / ``core_clk``
     - none
     - not applicable
   * - flat func, capture, bist, tap
     - +2.1 ps
     - ``g_tile[5].u_tile/u_divide.u_stage_10.q[62]`` to ``scan_lockup_16_56``
     - 547.4 / 476.5
     - 0 ps (port)
     - 51.1 ps
   * - flat, worst that carries function
     - +30.7 ps
     - ``bus_in[198]`` to ``u_bus.west_q[198]``
     - port / capture at the east end of the spine
     - not applicable
     - not applicable
   * - flat, worst register to register
     - +37.9 ps
     - ``g_tile[1].u_tile/u_cluster.q[16]`` to ``u_compare.u_compare.q[436]``
     - 543.4 / 485.1
     - 327.8 ps (68%)
     - 16.6 ps

The four at-speed modes give the same worst path, since they differ only in
case analysis on test logic. Sign-off times the tile from its Liberty view
(``clk`` to ``scan_out[7]`` 436.8 ps), so its launch shows as the tile pin.

The path to ``scan_lockup_16_56`` cannot fail in any mode. The latch is fed by
the last register of a tile segment and its output reaches only the ``SI``
pin of the next segment's first register. With ``scan_en`` low (func,
capture, bist, tap) that pin is not selected, so nothing captured depends on
the latch, and in shift the path is timed at the 100 MHz shift period, where
the top's worst setup slack is +648.3 ps. The path is tight only because its
eight hold buffers (about 260 ps at SS), placed for the shift mode's hold
check at FF, are timed again at the core period. The worst path that carries
function is the pass-through bus input at +30.7 ps, and the worst register
to register path is inside a tile at +37.9 ps.

Global route
------------

The global route report of the top lists 72 gcell edges over the adjusted
capacity, all horizontal and by 87 tracks in total (the router's own count at
the first pass was 98 edges). They lie in two clusters in the spine's lower
band, between the lower row of tiles (top edge at y = 66.7 um) and the
SRAMs (from y = 77.8 um), and up to 12 um into the SRAM rows. The larger one
(42 edges) is at x = 270 to 300 um, below ``g_lane[2]``'s SRAM and the logic
gap east of it. The other (27 edges) is at x = 178 to 200 um, below
``g_column[1]``'s table and ``g_lane[5]``'s SRAM. Three edges lie
elsewhere. Of the 860 nets that cross them, 518 are driven
by repair buffers, 274 by registers or logic, 56 by clock tree cells and 7 by
lockup latches. Their horizontal wires in the hot edges use M4 (598
segments), M2 (485) and M6 (417). These are the pin fields of the middle
columns, where the tag streams to the south edge, the tile result pins and
the lower trunk branch cross the band. The overflow cleared in detailed
routing (0 markers), so it costs no timing on this layout.

Flow margins and sign-off
-------------------------

.. list-table:: Worst slack estimates of each stage and sign-off, setup / hold in ps
   :header-rows: 1

   * - stage
     - repair margin setup / hold
     - tile
     - top
   * - clock tree, placement wires
     - 10 / 10
     - +29.8 / +9.9
     - +15.1 / +6.5
   * - routing, global route wires (before repair)
     - 5 / 8
     - +29.2 / +7.7
     - -32.0 / -7.4
   * - routing, after repair
     -
     - +23.5 / +10.3
     - +32.1 / +9.5
   * - ECO, extracted wires
     - 0 / 5 (floor 0)
     - +33.7 / +6.0
     - +7.7 / +9.4
   * - sign-off, SS setup / FF hold
     - uncertainty 28 / 8
     - +39.0 / +6.1
     - +3.9 / +9.1

The flow's extracted figures at the ECO stage lie within 5.3 ps of
sign-off's on setup and 0.3 ps on hold at both levels. The top's estimates
at the earlier stages are 11 to 36 ps off its sign-off setup slack in either
direction. The hold margins of 10 and 8 ps come on
top of the 8 ps hold uncertainty that the constraints already carry. The
endpoints were re-timed on the final layout with the delay of their own hold
buffers taken off their slack. At the top 875 endpoints (918 buffers)
repaired at the tree stage and 876 (1,578 buffers) repaired at routing would
then lie between 0 and their stage's margin. In the tile the counts are 1,330
endpoints (1,334 buffers) and 93 (96 buffers).

Fixes
-----

Ranked by expected gain:

#. Stitch the scan chains again after the tree, in leaf order within each
   segment. At the top 7,671 register to register hops run on 568 leaves, so
   all but about 600 hops would share a leaf (1,897 do now). In the tile 5,253
   hops run on 342 leaves (1,345 share one now). This removes most of the
   6,951 buffers on hops between leaves at both levels.
#. Feed the tiles from the register tree again, or start the trunk lower, so
   that the top needs neither the 104 ps of root delay nor up to five balance
   buffers per tile pin. This is about 225 ps of the 551.1 ps at SS, enough
   for the 420 ps target, and it should shrink the hold requirement of every class
   that crosses between tile and top.
#. Clock the ``bus_in`` and ``cluster_data`` registers no later than the
   register that the port budgets count from. That is 2,822 buffers at the
   top, 1,423 on ``bus_in``. The port budgets themselves (minimum delay 0 from
   the mean arrival) are the specification's and stay. Why ``bus_in`` needs
   about five buffers a bit was not analysed here. One cause found while
   planning the fixes: the routing and ECO stages read the constraints before
   any wires were estimated, so the register that the budgets count from was
   picked on arrivals without wires.
#. Lower the hold margins of the tree and routing stages to the ECO stage's
   5 ps, since the extracted hold at ECO lies within 0.3 ps of sign-off's.
   Up to about 2,500 buffers at the top and 1,430 in the tile had slack
   between 0 and the margin without them. The count overlaps the first fix.
#. Time the lockup latch inputs between tile and top in the shift mode only,
   with a written reason, since their output reaches only unselected ``SI``
   pins in every other mode. This frees the 2.1 ps path and the setup side of
   the 394 buffers at lockup latches.

Not checked
-----------

Sign-off and the flat timing were not run again. The flow's estimates were
compared with sign-off on the worst slack of each stage only, not endpoint by
endpoint. The slack without buffers takes off the buffers' cell delay and
keeps the rest of the path as routed, so it is an estimate. The insertion
figures are of ``core_clk`` in the functional mode, and ``axi_clk`` and
``tck`` were not split. The global route overflow was read from the report
and the routed DEF, and no picture was made.
