Release 1.1: clock insertion, chain order and hold repair
=========================================================

Runs 15 to 18 take both levels from release 1.0's layouts to release 1.1's,
with the RTL, the constraints and the bench unchanged. The fixes follow the
cause record of run 09: the chains are ordered again once the clock tree
stands, hold repair may use the kit's delay cells, the tile's tree is no
longer held to 20 um between cells, and at the top the register tree hangs on
a faster trunk instead of being delayed at its root to meet the tiles.

Fixes
-----

Chain order. Each run of flops between ports, lockup latches and tiles keeps
its members and its two ends, and takes its flops leaf by leaf, leaves in the
order of their mean place along the old path and each flop followed by the
nearest one left (``flow/scan_restitch.tcl``). Shift paths inside one leaf
rose from 1,305 to 4,522 of 5,315 in the tile and from 1,727 to 5,555 of
7,861 at the top. Hold cells on shift paths between leaves fell from 2,145 to
355 in the tile and from 4,806 to 1,337 at the top.

Delay cells. The flow bars the kit's narrow cells, among them the HB delay
cells. Hold repair now frees those alone while it runs: one delay cell gives
about three buffers' delay, and the router left no marker on them.

Port budgets. The routing and ECO stages read the constraints before any
wires were estimated, so the register that the port budgets count from was
picked on arrivals without wires, and hold repair padded the inputs for the
difference. The constraints are now read again once wires are estimated or
extracted. Hold cells behind input ports at the top fell from 2,822 to 1,617
(``bus_in`` from 1,423 to 743).

Tile tree. Without the 20 um bound between tree cells the builder's tree
reaches the registers 139 to 164 ps after the pin at SS, against 216 to
245 ps. Gate copies took another 20 ps off (155 to 168 ps at the tree stage)
but raised the tile's clock power from 1.09 to 1.58 mW and left hold at
+3.5 ps in sign-off (run 15), so the tile has none.

Top tree. The trunk is BUFx16f every 80 um (BUFx12 every 65 um before) on a
rule of double width and spacing, and the register tree's root hangs on the
trunk cell in the spine, so the trunk down the channel is common to tile and
top paths and needs no root delay. The builder copies gates whose registers
spread over 60 um and keeps its cells within 80 um (at 40 um it built 16
levels, 414 to 454 ps). Gate repeaters stand only past 45 um, since at 30 um
they put a stage ahead of the gates' own leaf cells and made the tag FIFO
entries the latest registers (flat skew 80.1 ps). Cells feeding gates and
gates driving tree cells are sized up, which the routed slew at the gates
(65 to 75 ps with the copies) asked for.

Closure. The ECO stage runs a round while extracted setup is under 25 ps at the
top, where the extracted figure lay within 5.3 ps of sign-off's, and when any
pin misses its slew or load limit. A last step swaps logic cells with at least
50 ps of setup slack to their RVT flavour, which takes no new wiring, and takes
swaps back until every path has 30 ps.

Margins. The tree stage keeps 10 ps of hold margin, routing 8 ps and the ECO
stage 5 ps, on top of the constraints' 8 ps. With 4 and 5 ps at the top's tree
and routing stages the count went from 4,444 to 4,463 and the clock slew to
61.9 ps in one trial, so the margins stay.

Results
-------

.. list-table:: Release 1.1's targets
   :header-rows: 1

   * - target
     - release 1.0 (runs 13, 14)
     - release 1.1
     - run
   * - hold cells, top, at most 4,800
     - 9,615
     - 4,444
     - 18, ``tools/hold_buffers.sh``
   * - hold cells, one tile, at most 1,200
     - 2,501
     - 557
     - 16, ``tools/hold_buffers.sh``
   * - latest ``core_clk`` arrival at SS, flat, at most 420 ps
     - 551.1 ps
     - 381.6 ps
     - 18, flat timing
   * - setup at SS, top, every mode, sign-off, at least 20 ps
     - +3.9 ps
     - +34.7 ps
     - 18, goals
   * - flat setup at SS, every mode, at least 15 ps
     - +2.1 ps
     - +32.3 ps
     - 18, flat timing
   * - flat ``core_clk`` skew, SS and FF, at most 75 ps
     - 64.7 / 42.7 ps
     - 69.9 / 50.9 ps
     - 18, flat timing
   * - block power on the workload, below 122.6 mW
     - 122.60 mW
     - 122.51 mW
     - 18, goals
   * - tile cell area, below 4,481.8 um2
     - 4,481.8 um2
     - 4,309.9 um2
     - 16, goals

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - verdict
     - what it showed
   * - 15
     - 9a07fe8
     - egt_tile
     - PASS
     - gate copies in the tile: hold +3.5 ps, power 4.68 mW (4.19 before),
       clock power 1.58 mW
   * - 16
     - 61d958f
     - egt_tile
     - PASS
     - tile without copies: setup +43.4 ps, hold +9.6 ps, 4.09 mW, cell area
       4,309.9 um2
   * - 16
     - 61d958f
     - egt_top
     - FAIL
     - electrical: one input at 355 ps of slew against 320 ps; goal power_mw
       122.82 mW; setup +55.4 ps
   * - 17
     - 95dbc21
     - egt_top
     - FAIL
     - goal power_mw 122.61 mW, every other check passed; setup +47.5 ps
   * - 18
     - 44a3eb2
     - egt_top
     - PASS
     - every check and goal: setup +34.7 ps, hold +8.7 ps, 122.51 mW, IR drop 1.25%; own checks pass, scan shift 2,351 bits, 0 wrong

Release run
-----------

Run 19 is the release run: ``make signoff SIGNOFF_OPTIONS=--release`` from a
fresh clone of commit 163056e with an empty ``build/``, on 15 cores, in
36 min 55 s. It rebuilt both levels to GDS (final DEFs and GDS byte-equal to
those of runs 16 and 18), gave SIGNOFF PASS egt_tile (28 checks) and SIGNOFF
PASS egt_top (30 checks) with ``--release``, the record check matching the
figures of runs 16 and 18, gathered the hand-off package (28 files), shifted
all 36 chains of the handed-off netlists (2,351 bits, 0 wrong) and passed the
project's own checks::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS egt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS egt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  flat: func ss core_clk_latency_ps 311.7 to 381.6
  flat: func ss core_clk_skew_ps 69.9
  flat: func ss setup_wns_ps 32.3 at tag_data[85]
  flat: func ff core_clk_skew_ps 50.9
  flat: func ff hold_wns_ps 8.7 at g_lane[3].u_lane.out_valid_q$_SDFF_PP0_
  hold buffers PASS: 4444
  hold buffers PASS: 557
  vt: block    cells  249788  SLVT   43366  LVT   65959  RVT  140463  SLVT share  17.4%
  scan: 36 chains, longest 1405 flops, 2351 bits checked, 0 wrong
  own checks PASS

CI from a fresh clone of commit 163056e, with an empty ``HOME``, passed
(12 passed, 0 failed, 572 s).

Trials that were dropped
------------------------

Each was judged on the flow's final database and a flat timing run on the
flow's parasitics, then dropped:

- Leaves taken in turn by the nearest flop: a 520 um hop from the west to the
  east bus stage entered a chain, -370.8 ps on the flow's constraints.
- A leaf taken in two parts at the run's turn: the tile's chains kept their
  release 1.0 length (13.2 mm) at 772 hold cells, but the top built on that
  tile missed setup by 19.9 ps and the slew limit (65.3 ps).
- SRAMs clocked 25 ps ahead of the registers: the SRAM read paths fell to
  +9.5 ps and the clock slew reached 63.0 ps.
- No gate copies at the top: clock power 4.84 mW, but the latest arrival
  442.2 ps.
- Copies only of gates whose registers spread past 80 or 120 um: latest
  arrival 436.0 and 429.0 ps; past 95 or 200 um: setup missed by 186.0 and
  64.6 ps.
- Leaves padded from 6 ps before the mean: 126 delay cells, skew 64.1 ps on
  one placement and 80.1 ps on another; from 18 ps: skew 72.7 ps, 0.22 mW of
  clock power less than at 12 ps.

Not checked
-----------

The trials were not signed off. The top's result moves by 10 to 30 ps of setup
and by several ps of skew and slew from one placement of the tiles to the
next, so each setting above was judged on one placement only. Power was
compared between trials with a vectorless estimate at the typical corner. It
reads about 0.4 mW more clock power than sign-off's workload figure, but its
change between release 1.0 and run 16 (+1.49 mW) followed sign-off's
(+1.45 mW).
