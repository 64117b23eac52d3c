The tiles' clock trunk at the top
=================================

Run 12 takes ``egt_top`` with the two-group tile of run 11 from placement to
the final database. The first pass kept the clock scheme of run 09, in which
each tile's clock pin was fed from the builder's tree net nearest it. With the
deeper tile tree (216 to 245 ps from the pin at SS, against 126 to 163 ps
before) the nets near the tiles at the ends of the spine came too late, and
four tiles were fed 60 to 130 ps after their target. Flat core-domain skew read
170.4 ps at SS and 108.5 ps at FF.

Scheme
------

The tiles now hang on a trunk of their own, built after the builder's register
tree. From the clock pin in the middle of the north edge it runs down the
channel between the two middle tiles and along the spine in the band above the
SRAMs, with BUFx12 cells at most 65 um apart and one at each tile column. Each
tile pin gets a feed buffer in the spine beside it. The top's registers sit
at their tree's mean arrival; each tile's registers sit at its pin's arrival
plus the tile's own mean insertion (237.0 ps at SS, from the tile's clock
report). The far tiles cannot be clocked earlier than the trunk allows (251.8
ps), so the register tree gets delay cells at its root until its mean is late
enough, and the other tiles get delay cells ahead of their feeds. The routed
trunk came 9 to 20 ps later than its estimate at placement, so the tiles aim
15 ps early. Trunk, feed and delay cells are kept out of timing repair.

``axi_clk`` is delayed at its root until its registers at the crossings meet
the ``core_clk`` registers there (run 09): 11 cells, 1.8 ps apart at SS and
6.1 ps at FF.

Clock slew
----------

With the deeper root the finish stage stopped at 62.2 ps on the input of a leaf
of a tag FIFO entry's gate, 42 um from the gate. A tighter bound on the distance
between the builder's cells (30 um) cleared it but deepened the whole tree to a
mean of 603 ps, and setup at the top fell to 0.0 ps with 12,600 hold buffers.
Instead, the leaves farther than 30 um from their gate now hang on a repeater
halfway out (46 gates), and the bound stays at 40 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - scheme
     - flat skew SS / FF
     - tile pins at SS
     - flow setup / hold
   * - builder's nets near each pin (run 09's)
     - 170.4 / 108.5 ps
     - 191 to 319 ps for a target of 191
     - +21.4 / +6.7 ps
   * - own trunk, no allowance for routing
     - 84.1 / 53.1 ps
     - 261 to 287 ps routed, for a target of 255
     - +56.4 / +8.0 ps
   * - own trunk, 15 ps allowance, repeaters
     - 78.6 / 50.5 ps
     - 265 to 270 ps at placement
     - +10.7 / +8.9 ps

In the last run the top's registers span 481.1 to 550.3 ps at SS and the
tiles' 481.1 to 539.9 ps, so the tiles now lie inside the top's own spread.
The earliest registers are the east bus stage (``u_bus.east_q``) and column 3's
tag FIFO pointers, the latest the tag FIFO entries and cluster ports behind the
new repeaters. The builder's register tree spreads over 40 ps by itself, and the
repeaters add about 15 ps to their leaves. That left the aim of 75 ps at SS
missed by 3.6 ps, which the padding below mends.

Hold buffers: 8,010 in run 05, 7,428 in run 09, and 9,538 now (4,915 at the
tree stage, 4,623 at routing). Where they sit was not analysed.

Early leaves
------------

Read register by register, the spread is one of whole leaves. At SS the
earliest leaves of the top (the east bus stage and column 3's tag FIFO
pointers) reach their registers at 481 to 484 ps and the latest (tag FIFO
entries behind the repeaters) at 541 to 550 ps, about a mean of 516 ps. The
east bus stage hangs two levels higher in the builder's tree than the west one,
and its leaves were already more than 12 ps early in the estimate at the tree
stage.

Splitting the wide clock gates before the builder was tried first. A gate whose
registers reach farther than 30 um from their centre was halved along its wider
side, up to four groups, and each group past the first got a copy of the gate
(same cell, clock, enable and scan enable) at its centre. The equivalence,
structure, RTL and crossing checks of sign-off accepted the 316 copies on 124
gates, but the tree came out worse: the builder's own skew rose from 40.1 to
46.5 ps, 75 gates still needed a repeater, flat skew rose to 86.4 ps at SS, and
the finish stage stopped at 63.4 ps of slew on a copy's clock input. The split
was dropped. A round of the layout tool's own tree tuning after the repeaters,
judged by skew, left flat skew at 78.9 ps.

Instead, every leaf of ``core_clk`` whose registers or lockup latches come more
than 12 ps before the mean arrival of the register tree, in the estimate after
the repeaters, gets one balance buffer (``BUFx4``, about 21 ps) at its input.
That is 50 leaves. An 18 ps threshold, on register leaves alone, padded 13 and
gave 76.4 ps at SS, with a lockup latch then the earliest.

.. list-table::
   :header-rows: 1

   * - tree
     - flat skew SS / FF
     - flow setup / hold
     - flat setup SS / hold FF
     - hold buffers
     - clock slew
   * - repeaters (above)
     - 78.6 / 50.5 ps
     - +10.7 / +8.9 ps
     - +0.9 / +1.5 ps
     - 9,538
     - 52.0 ps
   * - gates split, no padding
     - 86.4 / 51.4 ps
     - +35.7 / +8.7 ps
     - +29.1 / +8.7 ps
     - not counted
     - 63.4 ps (over)
   * - 13 register leaves padded (18 ps)
     - 76.4 / 47.5 ps
     - +23.5 / +9.2 ps
     - +22.8 / +8.0 ps
     - not counted
     - 54.0 ps
   * - 50 leaves padded (12 ps)
     - 62.3 / 42.7 ps
     - +7.7 / +9.4 ps
     - +8.2 / +8.7 ps
     - 9,615
     - 52.8 ps

With the padding the top's registers span 498.9 to 549.9 ps at SS (east bus
stage 498.9 to 508.5 ps), and the earliest arrival over tiles and top is 487.6
ps (early) at a column 3 tag FIFO entry. The latest are still the registers
behind the repeaters, so the next step would be on that side. The flat figures
are of the functional mode only. On this layout sign-off's structure, equiv,
rtl, crossings and clocks checks pass (clocks 55 of 55 items), with the tile
unchanged. The whole run was not repeated, and the clocks check was not run on
the split gates.

Sign-off layout
---------------

On the netlists and parasitics of sign-off run 13 the flat check reads 64.7 ps
at SS (486.4 to 551.1 ps, counting the early and late arrivals of both edges)
and 42.7 ps at FF. By the late rising arrival alone, the pair that sets it is
``g_column[3].u_tag.g_entry[14].word_q[24]`` (498.1 ps) and
``g_column[2].u_tag.g_entry[0].word_q[41]`` (547.9 ps) at SS, and the same
early register (314.0 ps) against ``g_tile[4].u_tile/u_window.g_entry[23]``
(348.9 ps) at FF. ``core_clk`` leads ``axi_clk`` at the crossing registers by
6.6 ps at SS and trails it by 3.1 ps at FF (tree stage estimate). Hold buffers:
8,010 in run 05 with the builder's tree, 9,615 now.
