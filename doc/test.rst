Scan test
=========

``egt_top`` has 36 scan chains, shared between the top and the eight tiles.
Chain ``k`` runs from ``scan_in[k]`` through a piece of the top's own flops,
segment ``k mod 9`` of tile ``k div 9`` above the spine, the same segment of
tile ``k div 9 + 4`` below it, and a second piece of the top back to
``scan_out[k]``. Every chain starts and ends on a scan flip-flop beside its
west-edge pins. All flops are rising-edge scan flops (``SDFH``) with a single
inverting output, so the bit that a cell holds may be the complement of the bit
shifted in.

Chain definitions
-----------------

The chain definitions are traced from the final layouts that sign-off reads
and are handed over with them (see the hand-off package in the integration
notes):

- ``egt_top/egt_top_revC_scan_chains.txt``: the 36 chains of the block, with
  the tiles' segments expanded in place.
- ``egt_tile/egt_tile_revC_scan_chains.txt``: the tile's nine segments, from
  ``scan_in[s]`` to ``scan_out[s]`` of the tile.

Each chain opens with a line ``chain K in scan_in[K] out scan_out[K] length N
lockups M``, where N counts the chain's flops, and lists its elements in shift
order, from the scan input port to the scan output port, one a line:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``kind``
     - ``port``, ``flop`` or ``lockup``
   * - ``name``
     - instance; a tile's flops are named ``g_tile[i].u_tile/INSTANCE``
   * - ``master``
     - library cell
   * - ``clock``
     - clock port at the root of the cell's clock (``core_clk`` or
       ``axi_clk`` at the top, ``clk`` in the tile)
   * - ``edge``
     - ``rise`` for a flop; ``low`` for a lockup latch, which is open while
       its clock is low
   * - ``polarity``
     - 1 where the element holds the complement of the bit shifted in; on the
       ``scan_out`` line it is the inversion of the whole chain
   * - ``x``, ``y``
     - placement in um; ``-`` inside a tile
   * - ``join``
     - on a lockup latch, the join it sits on: ``top>tile``, ``tile>tile``,
       ``tile>top`` and ``core_clk>axi_clk`` or ``axi_clk>core_clk``, in shift
       direction

The flow stitches the chains with its own layout scripts and writes no
SCANCHAINS section into either DEF, so these files are the only chain
definitions. ``tests/scan/run.sh final`` shifts a random pattern through every
chain of the handed-off netlists, with the lengths and polarities that the
handed-off top definition gives.

Release 1.4 adds no flip-flop, and its top's chains are release 1.3's (scan
check with ``--metal-only`` in run 30).

.. list-table:: Chains of release 1.3's layouts (runs 25 and 26), from ``egt_top_scan_chains.txt``
   :header-rows: 1

   * - figure
     - value
   * - chains
     - 36 of 1,403 to 1,406 flops (mean 1,404.5, longest 0.11% over)
   * - flops
     - 50,562: 42,592 in the tiles (nine segments of 591 or 592 in each) and
       7,970 of the top, 168 of them on ``axi_clk``
   * - lockup latches
     - 117: 36 ``top>tile``, 36 ``tile>tile``, 36 ``tile>top``, and 9 at
       ``core_clk>axi_clk``, in the nine chains whose ``axi_clk`` flops end
       their first piece; the latch at the following ``top>tile`` join also
       serves the ``axi_clk>core_clk`` join
   * - unscanned
     - the TAP and the registers that it drives, the first stages of
       synchronizers, both stages of the two test-mode synchronizers, the
       reset synchronizers, and the spare flip-flops (18 in each tile, 61 at
       the top), which have no clock and stay out of every chain

Every lockup latch is clocked by the launching side of its join and is open
while that clock is low, so it holds the last bit of a segment for half a
cycle and the next segment's clock may arrive late.

Test-mode entry
---------------

Test mode is a bit in the TAP (instruction SCAN_CTRL, 0101, one-bit data
register). It bypasses the reset synchronizers so that ``core_rst_n`` and
``axi_rst_n`` drive the functional flip-flops directly. Starting with the TAP
in Test-Logic-Reset (``trst_n`` pulsed low for at least two ``tck`` cycles and
raised while ``tck`` is held, as the integration notes give):

.. list-table::
   :header-rows: 1

   * - step
     - TMS, one value each ``tck`` cycle
     - TDI
     - result
   * - load SCAN_CTRL
     - 0 1 1 0 0, then 0 0 0 1 in Shift-IR, then 1 0
     - 1 0 1 0 in Shift-IR (bit 0 first)
     - Run-Test/Idle with SCAN_CTRL selected
   * - set test mode
     - 1 0 0, then 1 in Shift-DR, then 1 0
     - 1 in Shift-DR
     - test mode on at the falling edge of ``tck`` in Update-DR
   * - settle
     - 0 while in test
     -
     - ``core_clk`` and ``axi_clk`` must run at least two cycles before the
       first shift, for the test-mode synchronizers (the shift test waits
       eight)

TMS must stay 0 (Run-Test/Idle) and ``trst_n`` high for the whole test,
because Test-Logic-Reset clears test mode. ``core_rst_n`` and ``axi_rst_n``
are held high unless a pattern tests the reset itself. A pattern that drives
either changes it only while ``core_clk`` and ``axi_clk`` are stopped, at least
one shift period (10 ns) after the last rising edge and before the next, since
with test mode on the reset reaches the functional flip-flops without a
synchronizer and the constraints check no removal or hold from it. Test mode is left by
shifting 0 into SCAN_CTRL or by returning to Test-Logic-Reset.

Shift
-----

``scan_en`` is 1. ``core_clk`` and ``axi_clk`` both run at 10 ns (100 MHz)
with their rising edges together, and ``tck`` may keep running at 40 ns. The
tester drives ``scan_in`` and samples ``scan_out`` while the clocks are low.
The first bit driven appears at ``scan_out[k]`` after as many rising edges as
chain ``k`` has flops, inverted where the chain's ``scan_out`` polarity is 1.
The ``shift`` mode's constraints time this mode, with every scan port at 40%
of the shift period, and leave ``scan_en`` free, so that its change before
and after capture is timed too.

Capture
-------

1. After the last shift edge, with the clocks low, set ``scan_en`` to 0 and
   wait one shift period (10 ns). Paths from ``scan_en`` are timed in the
   ``shift`` mode, which leaves it free: every path must settle within the
   shift period less the port's 40% input budget, 6,000 ps from the change
   (5,000 ps from a tile's pin inside the tile), at SS and FF and at both
   grades. On release 2.1's layouts (run 48) the worst setup slack from
   ``scan_en`` is +2,853.3 ps at the top, +3,833.2 ps at the tile and
   +2,874.5 ps on the flat netlists.
2. Apply the capture pulses at the speed of the part's grade: ``core_clk`` at
   888 ps and ``axi_clk`` at 1,776 ps for the 1.125 GHz grade, or 941 ps and
   1,882 ps for the 1.0625 GHz grade, with rising edges together on every
   other ``core_clk`` edge, as in operation. The ``capture`` mode's
   constraints time every path between consecutive edges of these clocks with
   test mode on and ``scan_en`` at 0, and sign-off judges the one layout in
   this mode at both grades.
3. Stop the clocks low, set ``scan_en`` to 1, wait one shift period, and shift
   the captured state out while the next pattern goes in.

The SRAMs are not in the chains and are tested by BIST (see the integration
notes).
