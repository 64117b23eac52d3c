Release 1.2: the lane enable as a functional ECO
================================================

Run 20 made the ECO stage on release 1.1's routed top, as ``make`` rebuilds it
(``build/egt_top/final.odb``, byte-equal to run 18's layout), in five trials.
Run 21 signed off the result as ``egt_top_eco1``. The tile, release 1.1's RTL,
scripts and constraints are unchanged. The function is in
``eco/lane_enable.patch`` and the delta against release 1.1's netlist in
``eco/lane_enable_delta.sv`` (implementation document, Functional ECO of
release 1.2).

What changed and where
----------------------

The delta joins 36 register inputs of the release: ``bresp_q[1:0]``,
``rresp_q[1:0]`` and ``rdata_q[7:0]`` of the AXI slave at the west end, the
``port_valid_q`` of each lane, the ``ready_q`` of each cluster stream and each
tile's ``tile_rst_n_q`` along the spine. The cells added, from
``build/egt_top_eco1/reports/eco_cells.txt``:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flip-flops (``SDFHx1``): ``u_axi.lane_enable_q[7:0]`` on ``axi_clk``,
       ``u_flush.enable_q[7:0]``, ``pending_q[7:0]`` and ``count_q[4:0]`` on
       ``core_clk``
     - 29
   * - the delta's logic: decode, read-back, the terms of the patched next
       states, the sequencer's next states
     - 140
   * - buffers of ``repair_design`` on the enable and flush wires (93 for slew
       and load, 4 for length)
     - 97
   * - buffers of setup repair
     - 15
   * - hold cells (HB delay cells, both on scan hops)
     - 2
   * - total (sign-off figure ``cells_added``)
     - 283

No cell of the release moved, went or changed its master (``cells_moved``,
``cells_removed`` and ``cells_resized`` are 0), and 701 nets were routed again
(``nets_rerouted``). The detailed placer put 28 new cells more than 12 rows
from their first place, at most 27.8 um, where no site was free nearer. The 8
AXI flip-flops joined one ``axi_clk`` run after ``u_axi.rdata_q[1]``, the 21 of
the sequencer ``core_clk`` runs on five leaves of the middle columns, so the
longest chain grew from 1,405 to 1,412 flip-flops (mean 1,404.5).

.. figure:: ../doc/egt_top_eco1_cells.png
   :width: 640

   The ECO top (run 21): release 1.1's cells grey, the added flip-flops red,
   the delta's logic yellow and repair buffers cyan; tiles and SRAMs outlined.

Touched paths
-------------

Slack at the patched registers on extracted wires, as the flow times both
corners (``build/egt_top_eco1/reports/eco_paths.txt``, written by the ECO
stage; the five with the least setup slack after the ECO):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``g_column[3].u_cluster.ready_q[1]``
     - +98.1
     - +33.5
     - +57.4
     - +90.4
   * - ``g_column[3].u_cluster.ready_q[0]``
     - +98.2
     - +35.3
     - +45.2
     - +77.6
   * - ``g_lane[7].u_lane.port_valid_q``
     - +132.8
     - +37.7
     - +35.1
     - +76.9
   * - ``g_lane[3].u_lane.port_valid_q``
     - +132.6
     - +68.4
     - +52.5
     - +85.3
   * - ``g_tile[7].tile_rst_n_q``
     - +209.1
     - +74.4
     - +246.1
     - +137.1

The worst are the east column's paths from ``u_bist.mode_q`` through
``stop``, which now pass one more gate beside the register. In sign-off the
worst setup path at SS is +33.6 ps (release 1.1: +34.7 ps) and hold at FF
+8.7 ps in every mode (+8.7 ps).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - change
     - result
   * - 1
     - each new cell at the mean of its neighbours, repairs on the placement
       estimate
     - setup -25.6 ps at ``g_column[3].u_cluster.ready_q[0]``: the AND gate
       that joins the flush term stood midway between the register and the
       sequencer, so the release's path from ``u_bist.mode_q`` ran out to it
       and back through two repair buffers; 576 cells added
   * - 2
     - gates that drive a release register weigh it 20 times
     - the weight was read as 0 for the patched inputs (a script fault);
       repair on the placement estimate of the whole routed top buffered
       release paths that were only slow by estimate: 697 cells, over the 400
       of the goal
   * - 3
     - weight fixed; first route, then repairs on extracted wires with the
       release's cells and untouched nets held
     - 289 cells, setup +25.5 ps, hold +8.5 ps in the flow
   * - 4
     - 90% of the horizontal tracks of M2, M4 and M6 kept free in the spine's
       lower band (y = 66.7 to 77.8 um) for the ECO's global routes
     - ECO wire in the band 431.6 to 392.8 um of 11.3 mm (``scripts/eco_band.py``),
       most of the rest on M2 beside new cells that stand in the band's rows
   * - 5
     - supply nets left out of the nets routed again; slack report added
     - 283 cells, setup +30.0 ps, hold +8.5 ps in the flow; signed off

Sign-off
--------

Run 21, ``signoff run signoff/egt_top_eco1.toml --record``: SIGNOFF PASS
egt_top_eco1, 30 checks, with ``frozen`` (29 added clock sinks under
``except``, the 29 flip-flops) and ``equiv`` against the patched RTL
resynthesized. The goals:

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - run 21
   * - ``cells_moved``, ``cells_removed``
     - 0
     - 0, 0
   * - ``cells_added``
     - at most 400
     - 283
   * - setup at SS, every mode
     - at least +20 ps
     - +33.6 ps (shift +570.6 ps)
   * - ``power_mw`` on the workload
     - below 122.6 mW (goal 122.59)
     - 122.585 mW
   * - ``cells_resized``, ``nets_rerouted``
     - recorded
     - 0, 701

Power rose by 0.075 mW over release 1.1's 122.511 mW: sequential +0.033 mW
(the clock pins of 29 flip-flops), combinational +0.021 mW (the gates on
``port_valid_q`` and ``ready_q``, which toggle with the traffic), clock
+0.018 mW. The margin to 122.6 mW is 0.015 mW. The enable and flush wires do
not toggle in the workload, whose lanes are all enabled.

Own checks on the ECO netlists, with release 1.1's bounds (``make
own-checks-eco1`` on run 21's netlists and parasitics): flat setup at SS
+32.0 ps and flat hold at FF +8.7 ps in every mode, flat ``core_clk`` skew
69.8 ps at SS and 50.6 ps at FF, latest ``core_clk`` arrival 381.8 ps, 4,446
hold cells at the top (release 1.1's 4,444 and the ECO's 2), SLVT share 7.4% at
the top and 17.4% for the block, 36 chains of 1,402 to 1,412 flip-flops with
the 29 new ones, scan shift of 2,574 bits with none wrong, the four-state check
after reset on the patched RTL and on the ECO netlist, and BIST through the TAP
in 5,042 TAP cycles (the run with a stuck SRAM cell flags bit 10).

Release run
-----------

Run 22 made release 1.2 by one command from a fresh clone of commit 10de852
with an empty ``build/``: ``make signoff SIGNOFF_OPTIONS=--release`` in 68 min
53 s. It rebuilt the tile and release 1.1's top byte-equal to runs 16 and 18
and the ECO top byte-equal to run 21 (final DEF and GDS), and gave SIGNOFF PASS
egt_tile (27 checks), egt_top (29 checks) and egt_top_eco1 (30 checks), each
with ``--release`` and its record check matching. The clone had no lock folder
beside it, so the lock check was not applicable in that run. It gathered both
hand-off packages (28 files each, release 1.2's tile files byte-equal to
release 1.1's), shifted all 36 chains of both tops (2,351 and 2,574 bits, none
wrong) and passed the own checks on both. Its ECO summary is
``runs/reports/egt_top_eco1_signoff.txt`` and its slack table
``runs/reports/egt_top_eco1_paths.txt``.

Not done or open
----------------

- The ECO's own figures rest on one layout: the trials changed the script,
  and each was judged on its own result.
- The lower band: the ECO's global routes keep out where they can, but the
  incremental router reports no overflow figure, so the band's over-capacity
  count after the ECO is not measured.
- The tile reset path of the flush (``tile_rst_n_q`` to the tile's registers)
  is the release's path, timed in sign-off like every other.
