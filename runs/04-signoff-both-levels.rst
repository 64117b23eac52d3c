Sign-off of both levels
=======================

Runs 06 to 08 take the layouts of commit 606ec54, rebuilt by ``make
egt_tile-final egt_top-final`` from committed scripts (setup +46.9 ps and hold
+9.4 ps in the flow's own report of the top, the same as in run 05), through
whole sign-off runs of the tile and then the top.

Run 06
------

The top's whole run with ``--record`` passed 28 checks and failed one:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail egt_tile: no run of its own has judged this GDS; see 'signoff help levels'

The GDS stream of run 05 had changed the way the tile's copies of kit cells are
written, so the tile's GDS was new and its earlier passing run no longer
applied. The tile was signed off again on the new GDS, with the same figures:

::

    SIGNOFF PASS egt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Run 07
------

The top's next whole run passed 29 checks and failed the record:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 110.98, recorded as 87.781 (within 1.76)

Run 06 had recorded the power without the tiles, since the levels check had
failed and the tiles' own runs were not counted. With the tile's passing run,
each of the eight tiles adds its 2.899 mW, which is the difference of 23.2 mW.
The power figure was recorded again with ``--only power --record``.

Run 08
------

The top's whole run then passed every check:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS egt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks (``make own-checks``) then ran on the final netlists
and parasitics of runs 06 and 08 and passed: flat setup +28.3 ps at SS and hold
+9.4 ps at FF in every mode, flat core_clk skew 80.5 ps at SS and 47.0 ps at
FF, SLVT 19.2% in the tile, 17.9% in the top and 19.0% over the block, the
four-state check on the RTL and the netlists, and BIST through the TAP in 5,690
core cycles with no failing SRAM. The scan check found 36 chains of 1,310 or
1,311 flops with 115 lockup latches in the final layouts, and the shift
simulation moved 2,335 bits through them with none wrong.

The flat skew of 80.5 ps leaves 19.5 ps to the limit of 100 ps. It moved between
58 and 118 ps with small placement changes during run 05, so it is the figure
to watch after any change at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack at SS
     - +29.8 ps
     - +51.5 ps
   * - hold slack at FF
     - +10.1 ps
     - +9.4 ps
   * - clock skew of the level's own registers
     - 22.8 ps
     - 48.7 ps
   * - clock slew at TT
     - 31.8 ps
     - 32.3 ps
   * - power at the workload
     - 2.90 mW
     - 110.98 mW, with the eight tiles
   * - static IR drop
     - within the 0.6% share
     - 1.38% of the 1.8% share
   * - cells
     - 25,195 synthesized
     - 16,926 synthesized, 37,661 placed; 218,331 over all levels
   * - DRC and LVS
     - pass
     - pass

The power and drop of the top rest on the SRAMs' typical-only Liberty and on the
power that the specification counts for them, so they are estimates. The SRAMs
are empty cells in the GDS, as the kit ships no layout for them.
