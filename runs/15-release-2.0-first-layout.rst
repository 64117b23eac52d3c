Release 2.0: the first layout at 888 ps
========================================

Run 32 is the first build of both levels at the 1.125 GHz grade: the folded
RTL of commit a73d831, the grade's constraints (core 888 ps, AXI 1776 ps) and
release 1.4's flow settings, unchanged but for the periods. It was read at
placement and after routing, and judged by sign-off's timing checks alone
(``signoff run signoff/egt_tile_1125.toml --only timing`` and the same for
``egt_top_1125``) before anything in the flow changed. Flow figures are the
placement and final stages' own (setup at SS, hold at FF); sign-off's are
named as such. Path groups were ranked by ``scripts/path_groups.py`` from
sign-off's timing tables of every mode at SS.

Tile
----

Synthesis and repair at 888 ps gave 3% more cells and 1.5% more cell area
than release 1.4, and more SLVT:

.. list-table::
   :header-rows: 1

   * - placed tile
     - release 1.4 (941 ps)
     - run 32 (888 ps)
   * - cells without spares
     - 25,674
     - 26,420
   * - cell area
     - 4,185.5 um2
     - 4,246.7 um2
   * - SLVT, LVT, RVT
     - 15.7%, 31.6%, 52.7%
     - 20.3%, 32.5%, 47.2%
   * - setup at placement, hold
     - +33.7 ps, +18.8 ps
     - +32.1 ps, +15.9 ps
   * - outline from 58% utilization
     - 120.204 x 61.560 um
     - 121.338 x 61.830 um

The worst placed endpoints by register group were the divider's stage 8
(+32.1 ps), the masked sums (+32.3 ps), the weight scaling (+32.7 ps) and the
seed's middle register (+33.7 ps), all within 2 ps of each other, so
synthesis and repair had spent SLVT where the slack report named it and no
group stood out. The grown netlist also grew the outline, which release 2.0
must keep (see the closure record).

After routing the flow's setup read +30.0 ps, but its clock slew check
stopped the tile: 65.3 ps at the typical corner (72.2 ps at SS) at
``u_cluster.u_gate.u_icg/CLK``. The tree builder had put twelve clock gates,
three of them ICGx6p67DC, on one leaf buffer over 36 um by 23 um.

Sign-off's timing at 888 ps on that tile read setup +26.1 ps and hold
+8.4 ps. The worst groups:

.. list-table::
   :header-rows: 1

   * - from, to
     - setup at SS
   * - divider stage 9, stage 10
     - +26.1 ps
   * - divider stage 8, stage 9
     - +33.9 ps
   * - cluster register, compare
     - +34.2 ps
   * - masked sums, weight total
     - +34.7 ps
   * - mask, masked sums
     - +35.2 ps
   * - window entries, compare
     - +35.4 ps
   * - weight total, weight scaling
     - +36.7 ps
   * - window entries, masked sums
     - +37.3 ps
   * - weight scaling, divider stage 8
     - +37.8 ps
   * - stage valid, seed middle register
     - +39.4 ps

The divider's stages 8 to 10, the weight scaling and the sums all kept more
than +25 ps, so no stage was rebalanced and no RTL change was made: the reads
of window data stay where they are (design review row F2).

Top
---

The top was placed on the tile of the next run (the tile's clock tree bound,
closure record), with release 1.4's settings otherwise. Its placed setup read
+47.6 ps (the lanes' corrected data ``out_data_q``), and after routing the
flow read +12.3 ps, at the pass-through bus's input registers, whose paths
carry four hold delay cells each. The first global route had 22 gcell edges
over capacity and 16 after repair. Sign-off's timing at 888 ps by interface,
worst path of each (every mode, SS):

.. list-table::
   :header-rows: 1

   * - interface
     - from, to
     - setup at SS
   * - bus, port stage in
     - ``bus_in``, ``u_bus.west_q``
     - +14.7 ps
   * - bus, middle stage
     - ``u_bus.west_q``, ``u_bus.east_q``
     - +19.6 ps
   * - bus, port stage out
     - ``u_bus.east_q``, ``bus_out``
     - more than +44 ps
   * - hits in
     - ``hit_data``, lane ``port_data_q``
     - +20.1 ps
   * - lane calibration read
     - lane SRAM, lane ``out_data_q``
     - +24.1 ps
   * - clusters in
     - ``cluster_valid``, port clock gate enable
     - +25.6 ps
   * - clusters in
     - ``cluster_data``, port ``data_q``
     - +28.2 ps
   * - one-cycle controls
     - ``core_rst_n``, ``cluster_ready``
     - +30.1 ps
   * - BIST
     - ``u_bist.mode_q``, lane SRAM inputs
     - +30.5 ps
   * - tags, credits
     - ``tag_ready``, cluster ``credits_q``
     - +31.1 ps
   * - tile inputs
     - chain lockup latch, tile ``scan_in``
     - +33.7 ps
   * - one-cycle controls
     - test mode synchronizer, tag read pointer
     - +33.8 ps
   * - AXI registers
     - ``u_axi.final_cut_q``, cluster port ``data_q``
     - +35.1 ps
   * - cluster table read
     - table SRAM, cluster ``g_out`` data
     - +36.5 ps
   * - tag merge
     - tag read pointer, ``out_word_q``
     - +40.2 ps
   * - one-cycle controls
     - test mode synchronizer, lane ``port_valid_q``
     - +41.0 ps
   * - tile results
     - tile ``result_valid``, tag count
     - +42.0 ps

Every interface kept at least the release's +10 ps at 888 ps on this first
layout, the bus's middle stage included (+19.6 ps where the plan had
estimated -14 ps from its use at 941 ps, since synthesis and repair at 888 ps
sized its repeaters for the shorter period). The bus registers therefore
stayed at the spine's ends. The top's hold was not read in this run.

What was not met
----------------

The tile's clock slew (65.3 ps against 60 ps at the typical corner) and its
outline, which had grown with the netlist. Both are the subject of the
closure record, together with the pins, which the pin placer had also
changed at both levels.
