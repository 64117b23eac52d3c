First sign-off of the routed top
===============================

Run 05 carries ``egt_top`` from placement through the clock tree, routing, the
ECO stage and the final database to a GDS with the routed tile merged eight
times. It uses the stages of the tile (``backend_rules``), with the top's own
settings in the ``[cts]``, ``[route]``, ``[eco]`` and ``[finish]`` sections of
its settings file. A run of every check but drc found the layout and timing
clean, drc then passed on its own, and one whole run followed. Every layout,
timing and deck check passes. What is left is in the sign-off configuration (two
unused crossing entries and the reasons for constant outputs and unread inputs)
and the record of the run's figures.

Stages
------

- ``cts``: the SRAM clock pins are taken off the clock net before the tree is
  built. After it, each SRAM gets a BUFx8 fed from the net ahead of the nearest
  leaf buffer that clocks registers alone. A clock pin that still comes early
  (a tile below the top's mean arrival less its view's 150 ps, an SRAM below the
  mean) gets BUFx4 cells ahead of it. The builder has at most 40 um between
  cells of the tree, so that the long trunks of the top keep their edges once
  routed. The tiles are balanced by the builder itself, from the insertion
  delay in their views.
- ``route``: M2 to M7 for signals, M4 to M7 for clocks, 15% of the tracks kept
  free in global routing.
- GDS: the kit's cells and the routed tile's GDS are merged. The tile's copies
  of the kit's cells are folded back into the kit's. The SRAMs, for which the
  kit has no layout, stay empty cells.
- Views: one SDC for each mode, written on the routed wires with the port
  budgets counted from the built tree, and the SPEF. The kit has one set of
  extraction rules, so the SPEF is the same at every corner.

Cause and fix
-------------

Global routing first overflowed at the west end of the spine (GRT-0116, 1,220
gcell edges short, up to 289%). About 700 buffers of the bus and AXI logic had
been placed in the 5 um strips between the tile rows and the die's edge, from
which a net can leave only along the strip, since the tiles block M1 to M6. The
floorplan now has no rows in those strips. That moved the buffers into the
spine, which then overflowed along its whole length (4,520 edges short). Over an
SRAM only M6 runs horizontally, so every horizontal wire of the spine crosses the
SRAM columns in M6 or in the two bands beside the SRAMs. The spine grew from 50
to 62 um (the die is now 196.0 um tall), which adds about 700 horizontal tracks
on M2, M4 and M6 to those bands, and global routing then finished.

Detailed routing then stopped at pin access (DRT-0073, 1,412 SRAM pins). The
SRAM pins lie on M4 at multiples of its pitch from the macro's edge, and the
macro stood on the row grid alone. The SRAMs now stand on the common grid of the
rows and the M4 tracks (2.16 um).

The finish stage then stopped at clock slew: 85 ps at the input of a tck trunk
buffer 160 um from its driver, and 68 to 83 ps at other trunk inputs, against
60. ``repair_clock_nets`` after the tree mended the slew only once its small RVT
buffers were swapped for BUFx12, and it unbalanced the tree: the top's
registers spread from 340 to 453 ps at SS, and flat skew read 118 ps. The
builder's own limit on the distance between cells keeps the tree balanced, and
the worst clock input is now 57.2 ps at SS in the flow and 32.3 ps at TT in
sign-off.

Hold repair after the tree added 4,467 buffers, most of them on scan shift
paths (SI endpoints), which the flow constraints leave free. With the 1,273
clock buffers they take the cell area from 4,753 to 5,693 um2.

``axi_rst_n`` reached the held reset bypass of its synchronizer directly, so
the port got no buffer (electrical, port_buffers). The legalize stage now
buffers such a port by hand.

Report lines
------------

Flow, final stage::

  final: setup_wns_ps 46.9
  final: hold_wns_ps 9.4
  final: clock_slew_ps 57.2
  final: router_markers 0

Sign-off, every check but drc, where the pending rows of the placed top still
stood::

  FAIL  electrical   31 of 32 items passed, 181 s
          fail pending/*: nothing fails under the pending row egt_top:electrical: remove the row
  FAIL  clocks       55 of 56 items passed, 534 s
          fail pending/*: nothing fails under the pending row egt_top:clocks: remove the row

Whole run, with the pending rows brought up to date::

  PASS  clocks       55 of 55 items passed, 508 s
  PASS  drc          3 of 3 items passed, 824 s
          note: the deck ran on 212 of the die's 1060 windows; --seed draws others
          note: 210133 markers lie in 17 rules that stock blocks break too, and are not judged
  OPEN  structure    5 of 7 items passed, 26 s
          fail constant_output: 36 constant outputs not listed under [[allow]] what = "constant_output"
  OPEN  crossings    14 of 16 items passed, 189 s
          fail other/core_rst_n: core_rst_n, g_column*.u_cluster.*, g_column*.u_tag.*: matches no crossing
  OPEN  record       0 of 1 items passed, 0 s
  figures: cell_area_um2=5693 power_mw=110.98 period_ns=0.941 setup_slack_ns=0.051503 hold_slack_ns=0.009383
    clock_skew_ns=0.0487 port_skew_ns=0.0210 clock_slew_ps=32.3 ir_drop_pct=1.41 drc_violations=0
  SIGNOFF OPEN egt_top (not signed off): 27 passed; open: structure, crossings, record;
    not applicable: frozen, antenna, rebuilt, faults

The constant outputs are the column number in bits 59 and 60 of each tag word
and its bits 0 to 6 (for three of the four streams). The unread inputs are the
low 16 bits of each cluster word (128), four bits of ``vertex_time`` and the byte
offset of both AXI addresses. Both want [[allow]] entries with
the specification's reason. In func and bist the core and AXI resets reach only
their synchronizers, so two crossing entries now match nothing.

Flat timing (``tools/flat_timing.sh``, both levels' final netlists and SPEF)::

  flat: func ss setup_wns_ps 22.3 at g_tile[1].u_tile/u_compare.u_compare.q[491]$_DFF_P_
  flat: func ss core_clk_latency_ps 419.8 to 500.3
  flat: func ss core_clk_skew_ps 80.5
  flat: func ff hold_wns_ps 9.4 at g_lane[6].u_lane.port_data_q[3]$_DFF_P_
  flat: func ff core_clk_skew_ps 47.0
  flat timing PASS

Before and after
----------------

================================  ===============  ===============
Figure                            Run 01 (placed)  Run 05 (routed)
================================  ===============  ===============
Setup WNS at SS, flow             +60.7 ps         +46.9 ps
Hold WNS at FF, flow              +17.4 ps         +9.4 ps
Setup slack, sign-off             n/a              +51.5 ps
Hold slack, sign-off              n/a              +9.4 ps
Top clock skew, sign-off          n/a              48.7 ps
Port register skew, sign-off      n/a              21.0 ps
Flat core_clk skew, SS / FF       n/a              80.5 / 47.0 ps
Clock slew, TT                    n/a              32.3 ps
Router markers, drc violations    n/a              0, 0
Die                               524.4 x 183.9    524.4 x 196.0 um
Cell area                         4820.7 um2       5693.0 um2
================================  ===============  ===============

Not checked
-----------

The SRAMs have no layout in the kit, so drc and lvs see them as their LEF pins
only. The top's figures in the table above rest on typical-only SRAM views, with
the derate of the constraints. The flow's clock slew check reads the worst of SS
and FF against the typical limit of 60 ps.
