Clock distribution of the top
=============================

Run 09 replaces the builder's default handling of the top's macros and of
``axi_clk`` (run 05) with a tree that is tuned after it is built. The tile now
writes its own clock arrival beside each corner's view, and the top's tree stage
reads it. The run starts from the placement of run 05 and goes through routing
and the ECO stage to the final database. Sign-off was not run on it.

Scheme
------

- Tile: the views stage writes ``egt_tile_ss.clock`` and ``egt_tile_ff.clock``
  with the minimum, mean and maximum clock arrival at the tile's registers,
  without derates, measured on the routed tile. The top's tree stage depends on
  both files, so a change in the tile's tree reaches the top's tree.
- SRAM and tile clock pins leave the clock net before the builder runs. After
  it, each pin gets a buffer just off the macro's edge, fed from the tree net
  within 60 um whose arrival comes nearest the target. The target is the mean
  arrival of the top's registers at SS less the macro's mean insertion delay
  (none for an SRAM). Up to four delay buffers make up for a pin that comes
  early, and the buffer's size trims the rest.
- Lockup latches: the builder gave their leaves an arrival about 27 ps before
  the registers. Each such leaf moves beside the nearest leaf of registers and
  takes its input from there.
- ``axi_clk`` gets delay buffers at its root until its crossing registers
  meet the ``core_clk`` crossing registers, on the mean of SS and FF. The
  crossing registers are found from the paths between the two clocks.

Results
-------

The offset at the crossing registers is gone, and the hold repair on those
paths with it. The worst hold before repair moved from a crossing
(``u_table.table_wdata_q[19]``, -111.4 ps) to the pass-through bus
(``u_bus.west_q[13]``, -49.3 ps).

Flat skew did not reach its aim. At SS it reads 96.5 ps, between
``g_tile[1].u_tile/u_divide.u_stage_9.q[29]`` (367.4 ps) and
``g_tile[5].u_tile/u_window.g_entry[51].u_entry.q[26]`` (463.9 ps). The tree
that the builder made in this run is shallower (387 to 425 ps, against 502 to
534 ps in an earlier trial of the same scheme), and no tree net within 60 um of
the pins of tiles 3 and 5 comes early enough::

  cts: g_tile\[3\].u_tile clock pin on BUFx12_ASAP7_75t_SL and 0 delay buffers from clknet_9_15__f_core_clk, target 245.7 ps at ss; ss pin 300.2
  cts: g_tile\[5\].u_tile clock pin on BUFx12_ASAP7_75t_SL and 0 delay buffers from clknet_9_0__f_core_clk, target 245.7 ps at ss; ss pin 299.1
  cts: axi_clk after 7 buffers at its root, core_clk leads it at the crossing registers by 3.2 ps at ss, -2.0 ps at ff

These two tiles come about 50 ps late. The other six tiles come between 2 ps
early and 22 ps late, since the nets in reach stand one tree level (about 30 ps)
apart, and the SRAMs come within 7 ps of their target. The earliest register of every run is the same
register inside a tile (``u_divide.u_stage_9``), which its own tree clocks 28 ps
before the tile's mean.

Before and after
----------------

==========================================  =======================  =======================
Figure                                      Run 05/08                Run 09
==========================================  =======================  =======================
Flat core_clk skew, SS                      80.5 ps                  96.5 ps
Flat core_clk skew, FF                      47.0 ps                  64.3 ps
Core minus AXI at crossings, SS             128.4 / 133.7 ps         6.1 / 7.5 ps
Core minus AXI at crossings, FF             72.9 / 77.0 ps           0.3 / 1.4 ps
Hold buffers (tree, route, ECO stages)      8,010                    7,428
Worst hold before repair, FF                -111.4 ps                -49.3 ps
Setup / hold, flow, extracted               +46.9 / +9.4 ps          +49.2 / +9.1 ps
Setup SS / hold FF, flat                    +22.3 / +9.4 ps          +22.3 / +9.1 ps
Clock slew, flow, worst of SS and FF        57.2 ps                  48.1 ps
Cell area                                   5,693.0 um2              5,744.0 um2
==========================================  =======================  =======================

The two crossing figures are the core registers less the AXI registers at the
core-to-AXI and the AXI-to-core crossings, from flat timing without derates.

Trials that failed
------------------

- Lockup latches joined straight to the nearest leaves of registers (four to a
  leaf) gave 73.1 ps at SS and 45.7 ps at FF, but a clock slew of 67.8 ps at
  ``scan_lockup_26_86/CLK``, over the 60 ps limit of the final stage.
- Latch leaves fed from a register leaf's input net, but left where they stood,
  gave 81.6 ps of slew at the input of a leaf buffer.
- A reach of 130 um found early nets for every tile, but the long wire to the
  feed buffer gave 70.8 ps of slew at ``clkbuf_feed_3/A``, and flat skew read
  103.3 ps at SS.

Open
----

The feed buffer should stand at the source net, on the spine trunk, and drive
the wire to the tile pin, so that a far source costs no slew. The tile's early
registers set the flat minimum in every run, so the tile's own tree limits what
the top can reach. ``signoff run`` and ``make own-checks`` were not run on this
layout; the flat figures come from ``tools/flat_timing.sh`` in func mode on the
flow's final netlists and SPEF.
