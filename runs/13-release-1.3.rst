Release 1.3: revision B with the lane enable folded in and spare cells
======================================================================

Release 1.3 rebuilds both levels from the folded RTL, with spare-cell groups
at both levels and the spine's lower band emptied under the SRAMs (run record
"Release 1.3: the spine's lower band at global route"). Run 24 covers the fold's
bench and the builds of the flow that decided the release's settings. Run 25
signed off both levels with ``--record``; its tile is the release's, and its top
failed the project's flat timing. Run 26 covers the top that mends it and its
sign-off, and run 27 the release run from a fresh clone. Figures from the flow are the route stage's and the final
stage's own (setup at SS, hold at FF, extracted); sign-off's are named as such.

Fold
----

``eco/lane_enable.patch`` was applied with ``patch -p1`` at commit e82f9ce, and
``signoff lock`` confirmed the 26 RTL files and the bench byte-equal to the
locked ones. ``design.json`` took ``rtl/egt_lane_flush.sv`` and the five
combined lane runs. Sign-off's lock, design, bench, coverage and mutant checks
on the folded RTL (run 24, ``--only``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (patched copy)
     - folded RTL
   * - base tests: hits and tags per cycle, latency
     - 8.0, 4.0, 19 cycles
     - 8.0, 4.0, 19 cycles
   * - ``lane_rate``, one lane off
     - 7.0, 4.0, 19 cycles
     - 7.0, 4.0, 19 cycles
   * - coverage of lines, branches
     - 98.2%, 97.6%
     - 98.16% (588 of 599), 97.60% (326 of 334)
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The two survivors are the cluster table's row order and the write acknowledge
in the AXI write ready, both argued in ``tb/mutants.rst``. The 57 model tests
pass. The ECO's machinery then left the head (42f8fe6).

Spare cells
-----------

The spare stage makes 18 groups of 14 cells in the tile (252 cells) and, after
the changes below, 59 groups at the top (829 cells, 61 flip-flops). The first
top build put groups on the spine only, as planned, and left 1,264 registers
and logic cells beyond 25 um of a group, up to 72.3 um: input buffers and
their repeaters up the three channels (843), output buffers at the south edge
(186) and the pass-through registers at the spine's west end (25). Three
groups beside each tile row up each channel (18 groups) brought that to 0.
Once the lower band lost its rows under the SRAMs, the port buffers of the bus
moved into the west bus region (run 23), and 66 cells at the west end lay up
to 27 um from a group. The west group was lowered to 10 um above the spine's
edge and one more group stands 31 um above it. The farthest register or logic
cell then lies 12.9 um from a group in the tile and 21.6 um at the top.

Every stage after the spare stage found each spare as made, and the spare and
scan checks failed on every spoilt copy of both final layouts
(``make spare-tests``): a spare moved by one site, resized to ``NAND2x2``,
with its output joined to a chain net, and a spare flip-flop put into a chain.
The database itself refuses to move a fixed cell or to resize or connect a
dont_touch one, so the test releases the spare first.

Closure
-------

.. list-table:: Builds of run 24 that decided a setting, top level
   :header-rows: 1

   * - build
     - global route, edges over: first / after repair
     - route stage after repair, setup / hold
     - final stage, setup / hold
     - clock slew, SS (flow) / TT
   * - spares, before the band work (4ad08f5)
     - 72 / 50
     - +7.0 / +10.4 ps
     - +25.9 / +10.1 ps
     - 58.9 ps / -
   * - the band work merged (9a04347), tie cells per output
     - 15 / 18
     - +46.0 / +9.7 ps
     - +30.3 / +7.5 ps
     - 56.0 ps / -
   * - the west group lowered, same flow
     - 31 / 23
     - -44.9 / +8.8 ps
     - -2.1 / +9.5 ps
     - 64.0 ps / -
   * - the route stage's repair without its finish
     - 21 / 21
     - +48.8 / +9.9 ps
     - +30.2 / +9.7 ps
     - 67.6 / 62.0 ps (sign-off 39.4)
   * - trunk buffers ``BUFx24`` (not kept)
     - 12 / 17
     - +34.6 / +10.1 ps
     - +30.3 / +10.0 ps
     - 70.4 ps / -
   * - trunk step 60 um (not kept)
     - 15 / 13
     - +28.0 / +9.9 ps
     - +30.1 / +9.1 ps
     - 61.7 / 55.6 ps
   * - register tree on the channel's trunk stage
     - 25 / 20
     - +47.8 / +10.1 ps
     - +30.1 / +8.8 ps
     - 59.0 / 54.5 ps
   * - and the second west group (d2a7147)
     - 13 / 13
     - +33.6 / +10.3 ps
     - +29.1 / +10.1 ps
     - 61.7 / 53.2 ps
   * - leakage recovery in the tile (255c704)
     - 28 / 21
     - +32.4 / +9.8 ps
     - +23.4 / +9.2 ps
     - 56.6 / 47.8 ps
   * - trunk allowance 40 ps (run 26)
     - 24 / 32
     - +39.5 / +9.8 ps
     - -1.9 / +9.4 ps
     - 57.0 / 47.7 ps
   * - and a second ECO round (190addd, run 26)
     - 24 / 32
     - +39.5 / +9.8 ps
     - +27.2 / +9.4 ps
     - 57.0 / 47.7 ps

Tied outputs. The first whole sign-off of the top with spares failed its
electrical check: one ``TIELOx1`` drove 33 reserved tag bits along the south
edge, and repair had put a ``BUFx12f`` on that net, whose output reached
0.506 ns of slew at SS against 0.32 ns. Legalization now gives every such
output a tie cell at its pin. The net keeps the port whose name it bears,
since sign-off's structure check otherwise took the net named
``tag_data[0]`` for that port's net and reported two drivers.

Route stage repair. Moving the west group by 21 um turned the route stage's
setup repair from +46.0 ps to -44.9 ps: its rows reached +31.5 ps, and its
finish, which sizes every cell together before detailed routing, then
resized 16,182 cells and added 8,698 buffers. The repair now skips that finish
(``-skip_last_gasp``); the routed database's own repair in the ECO stage brings
setup to its floor.

Clock slew. With the lower band emptied the upper band is busier, and the
trunk's branch to ``clkbuf_trunk_5`` was routed in part on M2 and M3
(21.2 um of M2 on ``clkbuf_trunk_1_net``). That net also carried the wire up
the channel to the register tree's root, 42 um. A stronger trunk buffer made it
worse (its input loads the same net), and a shorter trunk step cured it at the
cost of 30 ps of insertion. The register tree now hangs on the channel's trunk
stage above the spine, which takes the root's wire off the net that feeds both
spine branches: 59.0 ps at SS and a register mean arrival of 339.0 ps, from
378.8 ps. The flow's clock slew limit of 60 ps is now checked at the typical
corner, in a session of its own after the final stage, as sign-off sets it,
rather than at the worst of SS and FF; the slow and fast figures stay in the
final summary. The check still covers every clock network input, tree cells
included, where sign-off reads the clock pins of registers and macros.

Power. The second whole sign-off gave 122.61 mW against the goal of at most
122.59 mW. The top's leakage step is saturated: at a margin of 35 ps it kept
fewer swaps (11,774) than at 50 ps (12,027), since more were taken back. The
tile now recovers leakage on its routed database as the top does (15,854 cells
to RVT, 1,045 taken back), which took the tile from 4.098 to 4.067 mW and the
block's estimate to 121.45 mW (power checks of run 24).

Flat timing. Run 25's top passed sign-off (setup +29.4 ps, hold +9.0 ps,
121.45 mW), but the project's flat timing across the hierarchy failed: setup
+13.6 ps at SS into an input port's clock gate (``cluster_valid[1]`` to a clone
of ``g_column[1]``'s port gate) and hold -1.2 ps at FF at ``bus_out[197]``. Both
count from the register nearest the mean clock arrival, which flat timing takes
over all 50,970 registers. The tiles' registers arrived up to 395 ps at SS,
where the tree had estimated 356 ps at placement, so the top's registers were
about 50 ps early against them: the trunk, now routed through the busier upper
band, added 40 ps to its estimate where release 1.1's added 9 to 20 ps. The
trunk allowance follows the measurement (40 ps), the register tree takes three
delay buffers at its root (register mean 373.8 ps at placement), and flat timing
on the flow's netlists reads +27.2 ps at SS and +9.4 ps at FF, skew 62.8 and
42.2 ps, latest arrival 403.3 ps. The first ECO round of that build left a scan
hop across the die (``u_bus.west_q[254]`` to ``g_lane[7]``, nine slew buffers)
at -2.1 ps after its routing, so the ECO stage now runs a second round where
the first leaves a miss (+26.1 ps). The power check of run 26 gave 121.95 mW.

Release run
-----------

Run 27 cloned commit 6dd768a into a folder with no lock folder beside it and
ran ``make signoff SIGNOFF_OPTIONS=--release`` with an empty ``build/``, at the
flow's pinned thread counts. It ended with exit 0 after 2,863 s: SIGNOFF PASS
egt_tile (27 checks) and egt_top (29 checks), both with ``--release`` and their
record checks matching runs 25 and 26, the lock check not applicable for want
of the lock folder (``signoff lock`` passes in the checkout); the hand-off
package of 30 files, each the one that sign-off judged, with both spare lists;
scan shift of 2,358 bits through all 36 chains, none wrong; the own checks and
the spare tests. The final DEF and GDS of both levels are byte-equal to those
that runs 25 (tile) and 26 (top) signed off. Excerpts of both sign-off runs
and of the own checks are in ``runs/reports/release-1.3_*.txt``.

CI from a fresh clone of the same commit with an empty ``HOME`` passed its 14
steps in 912 s.

.. figure:: ../doc/egt_top_congestion_release.png
   :width: 640

   Gcells over capacity after repair at the route stage of run 26's top, the
   release layout (32 gcells, each one track over), drawn by
   ``scripts/layout_maps.py --congestion`` from the route stage's report.

Not run or not met
------------------

The lower band's target of no gcell edge over capacity is not met: the release
layout has 24 edges over at the first global route and 32 after repair, each
one track over, at SRAM edges inside the SRAM rows (run 23 gives the cause),
against 78 and 114 before the band work. The count moves between 13 and 32
with small changes of the placement. The tile has none. No attempt was made at
the SRAM row's place, the tiles' result pin order or the tag streams' layers.
