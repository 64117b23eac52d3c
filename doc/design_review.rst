Design review
=============

The plan was reviewed against the requirements before design work began, and
again by a second reading of the plan. Rows from L1 on were found by later
work that changed the floorplan. Rows from G1 on come from the review of the
two-group tagging rule and its pipeline, before its RTL was written. Rows from C1 on come
from the review of release 1.1's clock tree, chain order and hold repair, read on the
layouts of those changes before their sign-off. Rows E1 and E2 come from the review of
release 1.2's lane enable and its ECO plan, before the patch was written. Rows B1 to B5
come from the review of revision B (release 1.3: the lane enable folded into the RTL and
spare cells at both levels), read before the spare stage was written. Rows M1 to M4 come
from the review of release 1.4's metal-only ECO (STATUS.FLUSH_ACTIVE and IDCODE version 2),
read before its patch was written. Each row gives the failing case that the
review showed, its severity, the fix that the specification now carries or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (see the testbench section of the integration notes).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A FIFO in each tile with a ready that crosses three registers loses the
       fourth result when ``tag_ready`` is low for three cycles at full rate.
     - high
     - The tile's result is valid only. Each tag stream has one FIFO in the
       spine, and a cluster is accepted only with a free credit held from
       acceptance until its tag word leaves.
     - bench ``test=stalls``: full rate with long random ``tag_ready`` stalls,
       one tag word per accepted cluster in order per tile; FIFO overflow
       assertion in the RTL
   * - R2
     - Hits at t = 4094 and t = 2 (A = 100), expected time 4095, match cut 8:
       the weighted time over wrapped times gives -2047 instead of +1.
     - medium
     - One 12-bit wrapping frame, signed differences modulo 4096, and a wrap
       correction of 4096 times the masked amplitude sum of wrapped entries.
     - model test of case R2; bench ``test=directed`` wrap cases in both
       directions; tile unit test
   * - R3
     - A single marked hit with A = 0 reaches the divider as 0/0.
     - medium
     - When the merged amplitudes sum to zero, the seed's own difference is
       tested.
     - model test of case R3; bench ``test=directed`` zero-amplitude cases
   * - R4
     - With LOAD set and only the core in reset, a table write is accepted and
       answered OKAY.
     - high
     - The AXI port accepts nothing while either domain is in reset, and a
       table access cut off by a core reset ends with SLVERR.
     - bench ``test=resets``: core reset alone during a table load, and an AXI
       access in the first cycle after each reset ends
   * - R5
     - ``tck`` is unclocked in ``shift`` and ``capture``, so the constrained
       check fails there.
     - high
     - ``tck`` runs at 40 ns in all five modes.
     - ``signoff run --early`` at both levels in every mode (CI)
   * - R6
     - Window entries gated by their write enable keep their valid bits through
       a reset, so the first cluster after release sees old hits.
     - medium
     - Every bit that a reset clears sits on an ungated flip-flop.
     - bench ``test=resets``: core reset in mid-traffic, then a cluster in the
       first accepted slot sees an empty window; gate-level runs from random
       start states (sign-off gatesim)
   * - R7
     - ``cluster_ready`` high at an edge, reset asserted 0.2 ns later: the
       sender retires a cluster at the next edge that the block drops.
     - medium
     - Handshake outputs are gated by the asynchronous reset of their domain.
     - bench ``test=resets``: resets asserted between edges while each
       handshake is high; bounded paths from the reset ports in the constraints
   * - R8
     - Alternating bumps on a 50 um array leave each rail a bump every 100 um,
       and a sparse grid drops up to 2.9% against a 1.8% share.
     - high
     - A dense M8 and M9 mesh of both rails fed over each bump's pad, sized by
       a static IR run on the floorplan's grid.
     - the top's early IR run on the floorplan; sign-off's ir check at both
       levels
   * - R9
     - 745 ps of usable time is 25 to 35 FO4, not 50, so a one-cycle seed tree
       and a three-cycle weighted time do not close.
     - high
     - Seed in two cycles, weighted time in five, guard entries ``G`` = 4,
       latency 16 of 20.
     - placed timing at SS at both levels (run records); bench
       ``test=workload`` latency figure
   * - R10
     - Scan outputs leaving a flip-flop in a far tile miss a 376 ps output
       budget by about 360 ps.
     - medium
     - Every chain starts and ends on a scan flip-flop beside the west-edge
       scan pins.
     - sign-off timing of the scan ports in every mode; scan shift simulation
       on the final netlist
   * - S1
     - With credits shared by a column and ``tag_ready`` high every other
       cycle, each returned credit is used in the same slot parity, so one tile
       of the column takes every credit and the other never progresses.
     - high
     - Each tile has its own nine credits, returned to the tile whose tag word
       left the port.
     - bench ``test=stalls``: both tiles of column 0 always have clusters and
       ``tag_ready[0]`` is high every other cycle; both tiles must progress
   * - S2
     - Match cut 50, final cut 10: pad 100 (d = 0, A = 10), pad 101 (d = +40,
       A = 1000) and pad 200 (d = +2, A = 1000). The seed is pad 100, its group
       weighs to 39.6 and fails, and the group at pad 200 that would pass is
       never tested.
     - medium
     - Two candidate groups are merged and tested: group A about the seed, and
       group B about the best marked entry outside group A's three pads. The
       passing group with the smaller ``|D|`` is kept, group A on a tie. The
       case is now tagged with D = +2 from the group at pad 200. A cluster
       whose only passing group is a third one stays untagged (row G5).
     - model test ``test_review_s2_group_b_tagged``; bench ``test=directed``
       case ``review_s2``; sign-off's bench on the final netlists of both
       levels (gatesim)
   * - S3
     - With LOAD clear, a table write waits with ``awready`` low, and the
       control write that would set LOAD queues behind it on the same channel.
     - high
     - Table accesses are always accepted. With LOAD clear, or while BIST runs,
       they end with SLVERR and leave the SRAM untouched.
     - bench ``test=axi``: a table write with LOAD clear gets SLVERR, then a
       control write sets LOAD
   * - L1
     - Found at the top's first global route: with a 50 um spine, only M6
       crosses over the 42 um SRAMs, and the horizontal nets of the spine
       overflow along its length.
     - high
     - The spine is 62 um, so that bands above and below the SRAMs carry the
       horizontal wiring; the die grows from 524.4 x 183.9 um to
       524.4 x 196.0 um.
     - top run 05 of the run records: global and detailed
       route with no overflow and no router marker
   * - G1
     - Group B runs three edges behind group A in every shared unit, so two
       clusters that reach a tile three cycles apart meet in the seed tree,
       the sums and the divider.
     - medium
     - The top's slot counter gives each tile clusters an even number of
       cycles apart. The tile asserts the spacing in simulation, and the
       interface notes state the rule for any other use of the tile.
     - tile unit bench: random traffic at spacings of 2, 4 and 6, and the run
       ``odd_spacing`` at a spacing of three, in which the tile's assertion
       ``cluster_spacing`` must fire once
   * - G2
     - Registers that held a value for two cycles, or one value for both
       groups, give wrong results once group B shares the units: the divisor
       of group B used by the next cluster's group A; group A's held result
       overwritten by the next cluster's; group B's expected time taken from
       a later cluster; group B merged over the candidate marks instead of all
       marks.
     - medium
     - Each register after the compare is written by the group of its cycle
       and read in the next. Every operand travels with its group, group A's
       result passes two registers, and the full marks are kept for group B.
     - model tests ``test_review_r2a_divisor_per_group``,
       ``test_review_r2b_group_a_result_held``,
       ``test_review_r2c_expected_time_per_group`` and
       ``test_review_r2d_full_marks_for_group_b``; bench ``test=directed``
       cases ``r2a_divisor``, ``r2b_held_result`` and ``r2d_marks`` two
       cycles behind another cluster of the tile, ``r2c_expected_time`` four
       cycles behind, and ``r2_triple``; the same pairs in the tile unit bench
   * - G3
     - The size statement kept the one-group depth and count.
     - medium
     - The depth was set again from the first synthesis of the two-group tile
       (38, with the counts of every depth tried in the specification).
     - synthesis counts in the specification; tile placement at depth 38
   * - G4
     - The top-level pipeline table counted three division cycles where the
       tile-edge table has four, and placed group A's quotient in a row that
       names group B.
     - low
     - Rows rewritten per group.
     - specification, cluster path
   * - G5
     - Only two groups are evaluated. Three groups where only the third
       passes are reported untagged.
     - low
     - Not fixed. A third group needs a second sum unit, which is 37% of the
       tile. Listed as open in the README.
     - model test ``test_two_groups_bound``; bench ``test=directed`` case
       ``two_groups_bound`` expects the specified outcome (not tagged)
   * - C1
     - With copies of every clock gate the tile held +3.5 ps of hold at FF in
       sign-off (run 15), thinner than release 1.0's +6.1 ps, and its clock
       power rose from 1.09 to 1.58 mW.
     - medium
     - The tile's tree is built without gate copies. Hold +9.6 ps and clock
       power 1.00 mW in sign-off.
     - sign-off run 16 of ``egt_tile``
   * - C2
     - Chains ordered leaf by leaf after the tree are longer: the tile's scan
       wiring grows from 13.4 to 20.5 mm (flop-to-flop distance) and the top's
       from 44.7 to 49.0 mm, with hops up to 60 um. Requirement 6 still holds.
     - medium
     - Not fixed. Taking each leaf nearest the last flop put a 520 um hop from
       the west to the east bus stage into a chain (-370.8 ps on the flow's
       constraints); taking a leaf in two parts at the run's turn kept the tile
       at 13.2 mm but cost 215 more hold cells in each tile, and the top built
       on that tile missed setup by 19.9 ps. Listed as open in the README.
     - ``scripts/check_scan.py`` on the final layouts; run record 10
   * - C3
     - The builder's non-default rule doubles the spacing of tree nets only,
       not their width, as the settings' comments claimed.
     - low
     - Comments corrected. The tiles' trunk has a rule of its own with double
       width and spacing.
     - final DEFs (``CTS_NDR_0`` and ``clock_trunk`` rules)
   * - C4
     - The implementation document's clock section described release 1.0's
       tree (20 um cell spacing, trunk of BUFx12 every 65 um, register tree fed
       from the port).
     - medium
     - Rewritten from run 17.
     - ``doc/implementation.rst``
   * - C5
     - The flow times both corners in one session and sign-off one at a time,
       so the register that the port budgets count from differs between them.
     - low
     - None: the budgets' reference differs by at most 0.12 ps.
     - sign-off port skew
   * - C6
     - Gate copies at the top raised its own clock power from 4.53 to 5.99 mW
       in sign-off, and the block's power to 122.82 mW, over release 1.0's.
     - medium
     - Gates whose registers lie within 60 um get no copies, and the cells
       ahead of the gates are BUFx12.
     - sign-off run 17 of ``egt_top``, goal ``power_mw``

   * - E1
     - Lane 2 fills tile 2's window with 38 corrupt hits and LANE_ENABLE is
       written 0xFB. No hit is written to the window again, and an entry
       leaves it only when a new hit is written, so the same 38 hits face
       every later cluster of tile 2. At the reset cuts (M = 16, K = 4) about
       8% of those clusters could be tagged falsely for as long as the lane
       stays off, and only a core reset, which stops every tile, clears them.
     - high
     - Disabling a lane flushes its tile: ``cluster_ready`` low from the edge
       at which the write takes effect for 22 cycles, the tile's own reset
       register loaded low at the 19th and 20th edges after, once every
       cluster accepted before has left the tile with its result (Specification,
       Lane enable). Enabling needs no flush.
     - bench ``test=change,lane_flush`` (each case with a full window of hits
       on the cluster's pads, the disable in mid-traffic, results of the
       clusters accepted before it, every later cluster of the tile unmatched,
       ``cluster_ready`` low for exactly 22 cycles, the other streams at full
       rate, re-enable, a second disable during a flush, several lanes in one
       write, LOAD during a flush), ``test=random,lane_disable`` (each lane
       alone, both slot phases), ``test=resets,lane_resets`` (core and AXI
       reset during a flush and an access in the first cycle after each),
       ``test=stalls,lane_rate`` (one lane off at full rate); model tests of
       the flush; gate-level runs of the ECO netlist in sign-off
   * - E2
     - ``[frozen]`` keeps placement and the clock tree. Added cells are not
       start cells, so ``placement`` reports none of them and only the new
       flip-flops appear under ``clock_tree``. An ``except`` name that matches
       no change fails the check, so a list of every ECO cell (gates,
       repeaters, decode) fails ``frozen``.
     - medium
     - ``except`` names only the 29 new flip-flops, which ``clock_tree``
       reports as added sinks, with their reason. Goals bound ``cells_added``
       at 400 and ``cells_moved`` and ``cells_removed`` at 0.
     - sign-off of ``egt_top_eco1``: check ``frozen`` and its goals
   * - B1
     - The stitch scripts take every instance whose master is a scan flip-flop.
       A spare made before the stitch joins a chain with its clock and scan
       enable tied low, so about 24 of the 36 chains read a constant; made
       after it, the scan check lists it as a scan flip-flop in no chain.
     - high
     - Spares are made after the stitch. The stitch, restitch and scan check
       leave ``spare_*`` out by name, and the scan check counts the spare
       flip-flops apart and compares the count with the grid (18 in the tile,
       61 at the top) and fails on a spare in a chain.
     - scan check and scan shift through all 36 chains on release 1.3's final
       netlists; ``tests/spares/run.sh`` (a spare flip-flop put into a chain
       fails the scan check at both levels)
   * - B2
     - The patch adds ``rtl/egt_lane_flush.sv`` but not the design's file
       list, so synthesis, the bench and the four-state check stop on an
       unknown module, and with the file added the five combined lane runs
       still live only in the ECO's design description.
     - high
     - The fold commit (e82f9ce) adds the file and the five combined runs to
       ``design.json``; the ECO steps leave CI, the Makefile, the hand-off and
       the own checks (42f8fe6).
     - sign-off's bench, coverage (98.2% of lines) and mutants (29 of 30, 19 of
       20, the two survivors that ``tb/mutants.rst`` argues) on the folded
       RTL, one lane off at 7.0 hits a cycle; gate-level runs of the final
       netlists in sign-off
   * - B3
     - The leakage step skips only dont_touch, sequential and clock cells, and
       a spare gate without a load has no slack, so every spare gate would be
       swapped. SLVT spares would cost about 0.04 mW against a margin of
       0.015 mW, and dont_touch on the spare flip-flops stops the tree builder.
     - medium
     - Every spare is RVT. The gates, buffer, delay cells, latch and tie cell
       are dont_touch, the flip-flops are not. Every stage after the spare
       stage compares each spare's master, place, orientation, fixed status,
       dont_touch and tie with the spare stage's list before it saves its
       database.
     - the spare check at each stage and on the final DEF
       (``flow/check_spares.tcl``, ``scripts/check_spares.py``), each seen to
       fail on a moved, resized and connected spare (``make spare-tests``);
       the power goal in sign-off
   * - B4
     - A spare stands at a fixed point, and its nearest clock leaf need not be
       that of the chain hop beside it. Release 1.2's ECO needed two hold
       cells on scan hops, hold at FF is thin at the top, and no cell can be
       added under base layers. An ``axi_clk`` spare stitched into a
       ``core_clk`` run needs a lockup latch.
     - medium
     - Two delay cells (``HB1xp67``, ``HB4xp67``) in every group, a ``DLLx1``
       in the west group, and the rule that a later fix stitches a spare only
       into a hop whose two ends hang on its own leaf (implementation document,
       Spare cells).
     - a metal-only fix that uses a spare flip-flop or delay cell, with hold at
       FF in sign-off and requirement 6 in the scan check; release 1.4's fix
       used gates and one buffer only, and its hold at FF passed without a
       delay cell, so the flip-flop, latch and delay-cell rules are not yet
       exercised
   * - B5
     - The TAP's registers are cleared by ``trst_n`` and all but the state are
       clocked on the falling edge of ``tck``. A test-control bit made from a
       rising-edge scan flip-flop without reset stays unknown after ``trst_n``
       alone.
     - medium
     - The west group's ``tck`` spare is a ``DFFASRHQNx1``, the kind of the
       TAP's registers, with the group's inverter for the falling edge, and
       stays out of scan like the TAP.
     - the four-state check after ``trst_n`` on any fix that uses it;
       release 1.4's IDCODE change needed no register, so not yet exercised
   * - M1
     - The own check of BIST through the TAP runs the four-state bench, which
       shifts IDCODE out after ``trst_n`` and compares it with ``0x1E670001``.
       On the ECO netlist it reads ``0x2E670001``, the check fails and no
       release can be made. The TAP and top unit benches compare IDCODE and
       STATUS with exact values in the same way.
     - medium
     - ``eco/flush_status.patch`` also changes ``tests/xcheck/xcheck_tb.sv``,
       ``tests/unit/test_logic/tap_tb.sv`` and
       ``tests/unit/top/egt_top_unit_tb.sv``, and the ECO's own checks run
       the four-state check and BIST through the TAP from the patched copy
       (``XCHECK_SOURCE``).
     - ``make own-checks-eco2`` at release 1.4's commit (5e2fb8d), since the
       target has left the head (four-state check and BIST through the TAP
       with an IDCODE read of ``0x2E670001`` on the ECO netlist); the unit
       benches on the patched copy; each seen to fail on release 1.3's RTL
   * - M2
     - With the new rows only in the patch, the register map shows STATUS
       without FLUSH_ACTIVE and the integration notes give ``0x1E670001``. A
       tester programmed from the handed-over TAP description rejects every
       release 1.4 part at its IDCODE check, and the bench has no written
       edges for the new bit.
     - medium
     - The specification, the interface description and the integration
       notes carry the release 1.4 rows at the head (401eb83, ahead of the
       patch). The ECO's hand-off package holds the integration notes and its
       gathering fails unless they give ``0x2E670001``.
     - bench ``test=change,lane_flush,flush_status`` and the model tests
       ``test_flush_active_*`` and ``test_idcode``, written from those rows;
       ``make handoff-eco2`` at release 1.4's commit (5e2fb8d), since the
       target has left the head
   * - M3
     - The database refuses to connect a dont_touch spare, so the ECO stage
       stops at its first connection. With dont_touch cleared, the stage
       check, the final spare check, the spare tests and the hand-off list
       each fail on a spare that has lost dont_touch or drives a net.
     - low
     - The ECO stage clears dont_touch on each spare it uses, and on its
       group's tie net, connects it and sets both again. Every spare reader
       takes the ECO's table of used spares (instance, pin, net); each listed
       spare must have exactly the listed connections, every other spare
       stays tied, and the hand-off list marks the used ones.
     - the spare check on the ECO's final DEF and database, seen to fail on a
       used spare missing from the table and on a listed spare left tied
       (``make eco-spare-tests`` at release 1.4's commit, 5e2fb8d)
   * - M4
     - A flush is pending, a STATUS read completes its handshake at ``r`` and
       ``core_rst_n`` falls before ``r+1``. The pending flags clear at
       ``r+1`` and the read returns FLUSH_ACTIVE = 0 while ``cluster_ready``
       stays low through the reset, so a 0 does not mean that every flushed
       tile accepts clusters again.
     - low
     - The rule is stated as "no flush is pending", and the specification
       gives the bit's behaviour across a core reset (Lane enable, Flush
       status).
     - bench ``test=change,lane_flush,flush_status`` (a core reset falling in
       the cycle after the read's handshake reads 0 with ``cluster_ready``
       low, one cycle later reads the bit, the first read after the reset
       reads 0), on the patched RTL and in sign-off's gate-level runs of the
       ECO netlist; model test ``test_flush_active_core_reset``

The review of revision B also made three smaller points. Clock tree buffers
stand in the channels, far from any spine row, so the reach rule counts
registers and logic cells only (``scripts/check_spares.py`` leaves out the
cells that drive a clock net and the physical cells). The locked die area
leaves the lower band no room to grow, so its overflow was taken at its cause
(run record "Release 1.3: the spine's lower band at global route"). Releases
1.0 to 1.2 fail the lock in the project's checkout once the lock holds the
folded RTL, so they are rebuilt from their own commits in a clone without the
lock folder beside it, as the README gives.

The spare stage then found that the port buffers and their repeaters stand in
the channels as well, up to 72 um from the spine's grid. The top's grid got
three groups beside each tile row up each channel, and a second group at the
spine's west end, where the pass-through registers and their port buffers
fill the spine's whole height.

The review of the two-group rule also worked the following cases through the
specification without finding a fault. Each is a model test and a case of bench
``test=directed``: no marked entry (``test_no_marked_entry``), marks only on
group A's pads (``test_marked_only_in_group_a_pads``, ``marked_only_a``), a zero
amplitude sum in one group only (``test_zero_sum_in_group_a_only``,
``test_zero_sum_in_group_b_only``, ``zero_sum_a``, ``zero_sum_b``), two passing
groups of equal ``|D|`` (``test_equal_difference_group_a_wins``,
``equal_d_tie``, ``equal_d_tie_swapped``), seeds on adjacent pads and two pads
apart (``test_adjacent_pad_never_seeds_group_b``,
``test_seed_b_two_pads_away_shares_an_entry``,
``test_seed_b_two_pads_away_both_fail``, ``adjacent_no_b``, ``seed_b_shared``,
``seed_b_shared_fail``), pads at both ends of the range
(``test_pads_do_not_wrap``, ``pad_0_seed_a``, ``pad_1023_seed_a``), one group
wrapping and the other not (``test_wrap_in_group_b_only``,
``test_wrap_in_group_a_only``, ``wrap_b_upper``, ``wrap_b_lower``, ``wrap_a``),
and a hit written into the window while group B is evaluated, where the
window's guard of seven entries is exactly enough
(``test_oldest_entry_alone_in_group_b``, ``guard_oldest_in_b``).

Review of release 2.0
---------------------

Rows F1 to F4 come from the review of release 2.0 (revision C, the 1.125 GHz
grade), read on the plan before the grade's constraints and flow were written.
The review recomputed the budgets at 888 ps: 435 ps inside the hit inputs,
390 ps for clusters and vertex time, 485 ps for tags and 808 ps for AXI, the
bus's middle stage about 14 ps short from its use at 941 ps and its port
stages at about +41 and +124 ps. It also recomputed the scaled SRAM power, the
IR-drop split and both die areas. Every check except the one in F1 is looser
at 941 ps than at 888 ps, so one layout of each level can pass both grades.
The runs of release 2.0 are numbered as follows: 32 is the first layout at
888 ps, 33 to 36 are closure runs, the sign-off runs 37 are the four
configurations run with ``--record`` in the project's checkout, 38 is the
release run of release 2.0 from a fresh clone, and 39 is release 1.4 built
again from its own commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - One tile layout is judged by ``egt_tile`` at 941 ps and by
       ``egt_tile_1125`` at 888 ps. The top's ``[[macro]]`` is named
       ``egt_tile``, so without a report path the levels check of
       ``egt_top_1125`` reads ``build/signoff/egt_tile``. A tile that misses
       one path at 888 ps by 5 ps fails ``egt_tile_1125`` and passes
       ``egt_tile``, and ``egt_top_1125`` passes its levels check with each
       tile's power taken from the 941 ps run, about 5.6% low on dynamic
       current.
     - medium
     - Each top configuration names its own grade's tile run as the tile's
       report (``build/signoff/egt_tile_1125/report.json`` in
       ``egt_top_1125``, ``build/signoff/egt_tile/report.json`` in
       ``egt_top``). ``make signoff`` runs ``egt_tile_1125``,
       ``egt_top_1125``, ``egt_tile`` and ``egt_top`` in that order.
     - the levels check and the tiles' power in the report of
       ``egt_top_1125``, in the sign-off runs 37 and the release run of
       release 2.0 (run 38)
   * - F2
     - The compare at tile edge 1 sees the window as written up to tile edge
       0, and the buffer holds ``WINDOW_DEPTH + 7`` entries, so at one hit a
       cycle the hit written at tile edge 8 replaces the oldest entry of that
       window. The last read of window data is the
       sums of group B ahead of edge 8. If closure moved that read one
       register later, a cluster matched by its oldest entry would take the
       new hit's amplitude and time and get a wrong tag, while latency,
       throughput and timing all pass.
     - medium
     - No read of window data may move past the sums of group B ahead of tile
       edge 8 (specification, section Cluster path). A later read needs a
       deeper buffer. No RTL was changed in release 2.0, and ``rtl/`` stands
       as folded at a73d831, since the tile's worst stage kept +26.1 ps at
       888 ps in run 32 and no stage was rebalanced.
     - the locked bench, unchanged: ``test=workload`` at full rate, and
       ``test=directed`` cases ``guard_oldest_in_b`` (the oldest compared
       entry is group B's only member, with a hit at every edge after the
       cluster up to the write that first replaces a compared entry) and
       ``window_edge`` (the oldest entry of the window matches, beside a hit
       just out of it); the tile unit bench's ``guard`` case; model test
       ``test_oldest_entry_alone_in_group_b``. With no RTL change they run in
       CI on every landing, and sign-off's bench and gate-level runs in the
       sign-off runs 37
   * - F3
     - Release 1.4 (revision B, first metal revision) and release 2.0
       (revision C) both return ``0x2E670001``, while revision C's chains are
       stitched anew by its placement. A test floor that picks chain
       definitions by IDCODE loads revision B's order into a revision C part.
     - medium
     - None in the value, because the locked bench checks ``0x2E670001`` and
       the function is release 1.4's. The integration notes (TAP, Hand-off
       package) state that the IDCODE identifies the function and register
       map, not the layout revision. Every file of the hand-off package is
       named ``LEVEL_revC``, each constraint set also with its grade
       (``LEVEL_revC_g1125_MODE.sdc``, ``LEVEL_revC_g10625_MODE.sdc``), and
       ``manifest.json`` records each file's revision and grade. Gathering
       fails when the integration notes do not give ``0x2E670001``
       (``HANDOFF_IDCODE``).
     - ``make handoff-tests`` (the package check fails on a constraint set
       with one byte changed and on a manifest with the two func sets' grades
       swapped, and gathering fails when the two grades' netlists differ);
       the package's names, manifest and integration notes, read at the
       release run of release 2.0 (run 38)
   * - F4
     - 1/1.125 GHz is 888.9 ps. A limit of 889 ps lets the grade sign off at
       1.12486 GHz, where a path at +0.05 ps fails at 1.125 GHz. An AXI limit
       of 1778 ps has the same fault.
     - low
     - The grade's limits give ``period_ns = 0.888`` for ``core_clk`` at both
       levels and 1.776 for ``axi_clk`` at the top.
     - sign-off's clocks check of ``egt_tile_1125`` and ``egt_top_1125``, in
       the sign-off runs 37 and the release run of release 2.0 (run 38)

The review also made smaller points. Every AXI port path loses 106 ps, not
53, since the AXI period falls by twice the core's (implementation document,
The 1.125 GHz grade). Each stage of the pass-through bus must keep the
release's +10 ps at sign-off, not merely a positive slack. At the first
sign-off timing at 888 ps (run 32) the stages read +14.7 ps from the port to
the west register, +19.6 ps from west to east and more than +44 ps from the
east register to the port. On the later layout the first two read +24.1 and
+30.1 ps, so the registers stayed at the spine's ends, and the sign-off runs
37 judge them. The one-cycle core controls from the west end (LOAD,
LANE_ENABLE) were read among the top's interfaces in run 32 before the
floorplan changed. No cycle was added before the tag FIFO, so the credit loop
and the FIFO depth are release 1.4's.

Global-route overflow at the top keeps a bar of release 1.4's figures (24
gcell edges over capacity at the first pass and 32 after repair), with none
in the spine's lower band or in the tile, because added repair buffering
could bring the lower band's congestion back (run record "Release 1.3: the
spine's lower band at global route"). The bar is not met. The top at 888 ps
has 41 edges over capacity at the first pass and 34 after repair, one of them
in the lower band and none in the tile (``scripts/congestion_bands.py``). An
earlier layout at 888 ps, with a trunk allowance of 40 ps, had 19 and 23 and
none in the lower band, but a flat skew of 81.4 ps against the bar of 75 ps.

Block power is a recorded figure at both clocks, since SLVT leakage is the
grade's price. The sign-off runs 37 record it for ``egt_top_1125`` at 888 ps
and for ``egt_top`` at 941 ps, beside release 1.4's 121.95 mW. Sign-off's
power at 888 ps must come from activity at the grade's clock. Its power check
first failed with the bench at 0.941 ns against the func mode's 0.888 ns, so
the 1.125 GHz configurations run the workload as ``test=workload
+period_ns=0.888``. Sign-off's window for the port registers, 5% of the
period, is 44.4 ps at 888 ps in the runs of the 1.125 GHz grade.

Review of the power count (release 2.0.1)
-----------------------------------------

Rows P1 to P3 come from the review of the power recovery plan, read on
revision C's RTL, the locked bench's workload, the kit's SRAM Liberty and
sign-off's power check. The review found that the figure the recovery set out
to reduce was not the block's power at full load. Release 2.0.1 therefore
counts power as requirement 7 asks, on revision C's unchanged layouts, and
breaks it down. Release 2.1 recovers power against a target set from that
breakdown. The runs of release 2.0.1 are numbered 40 (the sign-off runs of
the four configurations with ``--record``, the tops' stand-in power runs and
the whole-run power runs, all in the project's checkout) and 41 (the release
run from a fresh clone).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The kit's Liberty of both SRAMs charges 1.345 pJ on each rising and
       each falling clock edge and 0.129 mW of leakage, and every collar
       clocks its macro from ``core_clk`` in every cycle, so one macro draws
       2 x 1.345 pJ / 0.888 ns + 0.129 mW = 3.16 mW at 888 ps. The limits up
       to release 2.0 added the specification's 3 mW and 2 mW (3.18 and
       2.12 mW at 888 ps) to each instance, so each SRAM was counted about
       twice. Release 2.0's 129.98 mW held about 71.8 mW of SRAM, not 33.92.
     - high
     - The locked limits add 0 mW to each SRAM, which the Liberty alone counts
       (2.99 mW at 941 ps and 3.16 mW at 888 ps, meeting the specification's
       3 mW for a 256x64 and exceeding its 2 mW for a 256x32 by about 1 mW).
       Release 2.0.1 wrote that as an entry of 0 mW, which sign-off
       refuses (row P4); from release 2.0.2 the top limits have no SRAM
       entry, which is how sign-off counts a macro by its Liberty alone.
     - run record 18: one 256x64 and one 256x32 instance from sign-off's
       per-instance power at both grades (a 256x64 and a 256x32 draw 3.24
       and 3.19 mW at 888 ps, 3.06 and 3.02 mW at 941 ps, each above its
       Liberty figure of 3.16 and 2.99 mW); release 2.0.2's sign-off runs
       42 and 43 give the same figures from the tops' own power checks
   * - P2
     - The workload loads 144 calibration words and 64 table words through
       AXI before its traffic, about 4,350 core cycles against 3,300 cycles
       of traffic, and ``[power]`` had no window, so only about 42% of the
       averaged run was at full rate. The static IR check ran at that average,
       while requirement 7 sets its limit at full-load power with every lane
       and tile at full rate.
     - high
     - Each configuration's power window covers the bench's 3,000 measured
       cycles at its grade's period (4,325 to 6,988 ns at 888 ps, 4,577 to
       7,399 ns at 941 ps), from the workload's schedule traced on the RTL
       and rounded inward to whole nanoseconds. ``scripts/check_window.py``
       fails when a cycle of a window lacks a hit on a lane or a tile goes
       two cycles without a cluster.
     - the window check in ``make own-checks`` (all four windows pass, and a
       window from 100 ns, which holds the table load, fails); the sign-off
       runs 40 and the release run 41, whose power notes say "activity is
       counted from 4325 to 6988 ns"
   * - P3
     - Every tile data register is behind its enable gate, and the shared
       units' gates open in every traffic cycle because two clusters
       alternate. At the top the lanes, cluster ports, table access and tag
       streams are gated. The levers first planned (gates on the remaining
       holding registers, SLVT leakage, the grade's sizing in the tiles) add
       up to under 3 mW against a target of 6.5 mW, with no estimate for the
       clock trees, hold cells or bus repeaters.
     - medium
     - Release 2.1's target is set after release 2.0.1's breakdown, from
       each lever's estimated reach on its line.
     - ``make power-report`` (run 40) and the lever estimates in the
       implementation document (section Power at full load)

Row P4 was found at release 2.0.1's sign-off runs. Release 2.0.2 signs
revision C's unchanged layouts off with the entry left out. Its runs are
numbered 42 (the four sign-off runs with ``--record`` and the whole-run power
runs in the project's checkout) and 43 (the release run from a fresh clone).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P4
     - P1's fix wrote ``power.macro_mw = { fakeram_256x64 = 0.0,
       fakeram7_256x32 = 0.0 }`` into both top limits. ``signoff validate``
       accepts it, but a run refuses it ("power.macro_mw: fakeram_256x64 must
       be a macro of the layout, with a power above zero"), so both tops'
       power and IR checks stopped, each top failed with ``--release`` on
       those two checks alone, and release 2.0.1's top figures came from a
       copy of each configuration without the entry.
     - high
     - The top limits have no SRAM entry, so sign-off counts each SRAM by its
       Liberty alone. The two rows for the tops' power and IR checks leave
       ``signoff/pending``, which is empty, and the copy and its check are
       retired.
     - release 2.0.2's sign-off runs 42 (checkout, ``--record``) and 43
       (release run, ``--release``): SIGNOFF PASS of all four
       configurations; the tops' power (148.02 and 139.05 mW) and IR drop
       (1.12% and 1.05%) equal release 2.0.1's copies, and the per-instance
       power of every cell equals the copies' at both grades

The review also made smaller points. A 5% cut from 129.98 mW is 123.48 mW,
so the earlier bound of 123.5 mW was rounded to the unsafe side; no power
target stands until release 2.1 sets one from the breakdown. The global-route
bar keeps none in the spine's lower band (row C4), which revision C misses by
one edge. TAP registers run at 40 ns, and some load on the falling edge of
``tck``. The wrapper's gate latches its enable at the rising edge and would
delay them by one TCK cycle against IEEE 1149.1, so they stay ungated. An
enable that becomes a clock gate loses the register's synchronous reset
unless the reset also opens the gate (``lane_enable_q`` through
``axi_rst_n``, ``vertex_q`` and the BIST ``done_q`` through a core reset).
About 1,150 hold cells sit on the bus inputs, four a bit, and toggle in every
cycle. They also carry the top's worst hold (+9.0 ps at ``u_bus.west_q[119]``),
so removing them needs the west registers' clock moved. These points are
release 2.1's, and the lever estimates in the implementation document carry
them as risks.

Release 2.1's power target
--------------------------

The review set release 2.1's target from release 2.0.1's breakdown: at least
5.0 mW (3.4%) under revision C at full load, at most 143.0 mW at 888 ps and
134.3 mW at 941 ps, with 141.0 and 132.4 mW as the aim, so that no single
lever carries it and the tiles' clock trees must give part. The runs of
release 2.1 are numbered 44 (the lever trials, each in a build of its own),
45 (revision D's layouts signed off in the project's checkout with
``--record``) and 46 (the release run from a fresh clone with
``--release``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - fix
     - covered by
   * - block power at full load under the target at both grades
     - revision D: the tile's leaves of up to 40 registers, its registers at
       drive 2 and in the leakage step; the top's drive recovery on extracted
       wires; the SRAM clock lead that keeps the lanes' reads at the setup
       bar (implementation document, Revision D as measured)
     - the ``power_mw`` goals of ``egt_top_1125`` and ``egt_top`` (runs 45
       and 46: 141.32 and 132.72 mW, goals 10 of 10); ``make power-report``
       beside revision C's lines; run records 20 and 21
   * - every bar of release 2.0 held
     - as above; no RTL, outline or pin change
     - run 45's four sign-off runs, the own checks (flat timing, skew, hold
       cells, threshold share, spares, window, four-state),
       ``scripts/compare_pins.py`` against revision C; run 46, the release
       run, with the same figures and byte-equal layouts (run record 21).
       Not met: one gcell edge over capacity in the spine's lower band after
       repair, as in revision C

Review of the timing exceptions (release 2.1.1)
-----------------------------------------------

Rows E1 and E2 come from reading release 2.1's constraints against the scan
test description and the integration notes. Release 2.1.1 keeps revision D's
layouts and changes constraints and documents only. Its runs are numbered 48
(the new shift constraints timed on release 2.1's layouts, timing alone),
49 (the four sign-off runs in the project's checkout with ``--record``) and
50 (the release run from a fresh clone with ``--release``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The shift mode of both levels held ``scan_en`` at 1 by case analysis,
       and every other mode at 0, so no mode timed a path from ``scan_en``.
       The flow's bound of 6,000 ps is read by placement, clock tree, routing
       and ECO only, and the exception table gave the slack of a chain hop as
       its proof.
     - high
     - The shift mode of both levels leaves ``scan_en`` free, so its paths to
       every scan flip-flop and clock gate are timed at 10 ns against the
       port's input budget (6,000 ps from the top's port, 5,000 ps inside a
       tile), at SS and FF and at both grades, and the handed-off shift
       constraints carry that budget. The flat check reports the worst path
       from ``scan_en`` in the shift mode and fails when there is none.
     - run 48 on release 2.1's layouts: worst setup from ``scan_en`` +2,853.3
       ps at the top, +3,833.2 ps at the tile, +2,874.5 ps flat, flat hold
       +53.8 ps; runs 49 and 50 with ``--record`` and ``--release``; the flat
       check seen to fail on the former shift constraints
   * - E2
     - The hold and removal cut on ``core_rst_n``, ``axi_rst_n`` and
       ``trst_n`` and sign-off's crossing entries rested on release
       conditions that no document gave: the integration notes asked only
       that each reset be held with its clock running. ``trst_n`` released
       close to a ``tck`` edge after a finished run could let the TAP's BIST
       status take ``done`` without its fail bits, a false pass.
     - high
     - The conditions are stated where the integrator and the tester look:
       ``trst_n`` rises only while ``tck`` is held, from one ``tck`` period
       before to one after (integration notes, Clocks and resets;
       specification, Resets), and with test mode on a pattern changes
       ``core_rst_n`` or ``axi_rst_n`` only while the clocks are stopped (scan
       test description, Test-mode entry; specification, Modes). The
       constraint comments, crossing entries and exception table cite them.
       No RTL changes.
     - a condition on the user, which no test of the project can see kept;
       sign-off's crossing check with the entries' new reasons (runs 49 and
       50)
