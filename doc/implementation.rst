Implementation
==============

``egt_top`` is built in two levels. The tile (``egt_tile``) is placed, routed
and signed off on its own and placed eight times at the top as a hard macro,
from its LEF abstract and its Liberty views. The top holds the twelve SRAMs,
the calibration and table lookups, the tag merge, the pass-through bus, the
AXI slave, the TAP, BIST and the reset logic. Both levels are built by
``make`` from the scripts in ``flow/``, with the settings of each level in
``flow/egt_tile.cfg`` and ``flow/egt_top.cfg``.

Figures in this document are those of release 1.1's layouts, signed off in
run 16 (tile) and run 18 (top, commit 44a3eb2), unless a figure names another
run. The sections on the lower band, the spare cells and the clock tree's
changes give release 1.3's, from runs 25 (tile) and 26 (top). The section on release 1.2's functional ECO gives those of its layout,
signed off in run 21, and the section on release 1.4's metal-only ECO those of
its layout, signed off in runs 30 and 31. The section on the 1.125 GHz grade
gives release 2.0's derived budgets and closure plan, since no layout at its
period has been built yet. The tables taken
from reports are written by ``scripts/report_excerpts.py`` into
``runs/reports/`` and included here, and the two maps by
``scripts/layout_maps.py``. ``make excerpts maps`` writes both from the runs
under ``build/signoff``.

.. image:: egt_top_routed.png
   :width: 640

Floorplan
---------

Data enters at the north edge, is corrected and looked up in the spine,
compared in the tiles and merged in the spine again, and leaves at the south
edge. The floorplan follows that flow.

.. list-table::
   :header-rows: 1

   * - item
     - place
     - reason
   * - tiles
     - two rows of four, upper row R0, lower row MX, pins on the edge that
       faces the spine
     - every tile's ports reach the spine over the shortest distance, and the
       eight tiles are one layout
   * - spine
     - 62 um between the tile rows
     - SRAMs, lookup logic, tag FIFOs and the bus registers; see the spine
       height below
   * - SRAM columns
     - under tile column ``c``: lane SRAM ``c`` (pins east), a 16 um gap for
       its logic, cluster table ``c`` (pins west), and lane SRAM ``c+4`` back
       to back with it (pins east), centred in the spine height
     - each SRAM's pins face the logic that uses them, and both tiles of a
       column share the table in alternate cycles
   * - bus registers
     - ``u_bus.west_q`` in an 8 um region at the west end of the spine,
       ``u_bus.east_q`` at the east end
     - the 288-bit bus crosses in exactly two cycles, with only repeaters
       between the stages
   * - ports
     - hits and clusters of lane ``i`` over tile column ``i mod 4`` on the
       north edge, tag stream ``c`` over column ``c`` on the south edge,
       ``bus_in`` west and ``bus_out`` east across the spine, AXI, TAP, scan
       and resets west across the spine, clocks in the middle of the north edge
     - the requirements' edges, with each stream over the column that uses it
   * - channels
     - 10 um between tiles in a row, 5 um from the tiles to the die edge
     - the requirements allow at most 12 um; the channels carry the north
       ports down to the spine and the tag streams out to the south edge
   * - tile
     - 120.204 x 61.560 um, 2:1, 58% utilization at floorplan (59.7% placed,
       run 11), pins on the south edge on M5, clock in its middle, routed on M2
       to M6
     - the requirements' shape and utilization, with every pin on the spine
       side

The die is 524.448 x 196.020 um. Rows stop short of the 5 um strips between
the tile rows and the die edges, because a net there can only leave along the
strip while the tiles block M1 to M6. The top routes signals on M2 to M7, over
the tiles on M7, and clocks on M4 to M7.

Spine height
~~~~~~~~~~~~

The first plan had a 50 um spine. At the top's first global route (run 05)
about 700 bus and AXI buffers had been placed in the edge strips, and the
west end of the spine overflowed (1,220 gcell edges, up to 289%). With the
strips emptied the spine overflowed along its whole length (4,520 edges),
because over a 42 um SRAM only M6 runs horizontally, so every horizontal wire
of the spine had to pass the SRAM columns on M6 or in the 4 um bands beside
them. The spine grew to 62 um, which leaves 10 um bands above and below the
SRAMs and adds about 700 horizontal tracks on M2, M4 and M6. Global and
detailed routing then finished with no overflow and no router marker
(design review row L1, run record "First sign-off of the routed top"). The
SRAMs also stand on the common grid of the rows and the M4 tracks (2.16 um),
since their pins lie on M4 at multiples of its pitch from the macro edge and
the router could not reach 1,412 of them from the row grid alone.

Lower band
~~~~~~~~~~

The band between the lower tile row and the SRAMs has no rows under the SRAMs
and their 2 um halos. Below M5 it is the only way past a column's SRAMs,
whose read pins lie in the lowest 18 um of their pin edge, and with rows there
it held about 3,200 cells under the SRAMs, half of them buffers of the nets
that cross the column. The top's first global route then left 78 gcell edges
over capacity, most of them in that band at the middle columns, and 20 with
the band emptied (run record "Release 1.3: the spine's lower band at global
route"). The input buffers of the pass-through bus, and of the scan chains
that start at its registers, stand in the west bus region, so that a bus input
does not pass lane 0's SRAM on its way to its register.

Power grid
----------

The power grid and the runs that sized it are described in the power grid
document. Bumps on a 50 um array (11 by 4, rails alternating) feed a mesh of
both rails on M8 and M9, with 1.8 um straps every 6 um. M7 straps every
10.8 um over the whole die take the supply down to the spine's M5 and M6
straps and to the tiles' M6 straps, which are the tiles' supply pins. The
SRAMs' M4 pins join the spine's M5 straps.

.. list-table:: Static IR drop (worst of VDD and VSS)
   :header-rows: 1

   * - level
     - share
     - early run, 90 mW estimate
     - sign-off
     - run
   * - top
     - 1.8%
     - 0.77%, at the 256x32 SRAM pins
     - 1.12% (7.86 mV) at 148.02 mW and 888 ps, 1.05% (7.36 mV) at
       139.05 mW and 941 ps, at full load
     - 40
   * - tile
     - 0.6%
     - 0.13%
     - 0.38% (2.67 mV) at 9.80 mW and 888 ps, 0.36% (2.52 mV) at 9.17 mW
       and 941 ps, at full load
     - 40

The early runs rest on the estimated currents of the power grid document. The
sign-off figures rest on the workload's activity at full load at the typical
corner (section Power at full load) and on the SRAMs' typical-only Liberty,
which counts each SRAM alone, so they are estimates too. The top's figures
come from sign-off's IR check of each top configuration (release 2.0.2, runs
42 and 43; release 2.0.1 took the same figures from a copy of each
configuration, design review row P4). Releases up to 2.0 judged drop at the whole workload's
average power with each SRAM counted twice (1.17% at the top in release 2.0's
run 37).

Clock distribution
------------------

The tile has one tree of its own, from its clock pin in the middle of its
south edge, built by the tree builder with at most 25 ps of skew and 40 ps of
slew at the registers, no bound on the distance between its cells, leaves of
at most 25 um span and 60 ps at SS at every sink, clock gates included (from
release 2.0, where one leaf had taken twelve clock gates over 36 um). The
tile's registers sit 136.0 to 161.0 ps after its pin at SS (154.8 ps on
average) and 82.8 to 105.0 ps at FF in release 2.0's placement; the views stage writes these figures for
each corner beside the tile's Liberty view (``egt_tile_ss.clock``), and the
top's tree reads them. Release 1.0 bounded the distance to 20 um, which made
the tree ten levels deep (216 to 245 ps). Copies of the clock gates would take
another 20 ps off but add a third to the tile's clock power, so the tile has
none (review row C1).

The top has three parts, built in ``flow/cts_top.tcl``:

- The trunk. From the clock pin in the middle of the north edge, BUFx16f
  cells at most 80 um apart, on nets of double width and spacing, run down
  the channel between the two middle tiles and along the spine in the band
  above the SRAMs, with one cell at each tile column. Each tile pin has a feed
  buffer in the spine beside it and delay cells ahead of that, so that the
  tile's registers, at the pin's arrival plus the tile's mean insertion, meet
  the mean arrival of the top's registers. The trunk, feed and delay cells are
  kept out of timing repair.
- The register tree. The builder makes one tree of ``core_clk`` for the top's
  registers, with the SRAM and tile clock pins taken off the net first, and
  the tree's root is then hung on the trunk's last net in the channel, just
  above the spine (from release 1.3; release 1.1 hung it on the spine's middle
  trunk cell, whose net then carried the root's wire up the channel as well as
  both spine branches). Paths between a tile and the top's registers so share
  the trunk down the channel, and its derate is credited. Delay cells at the
  root bring the registers to the tiles, whose routed trunk and tile trees are
  allowed 31 ps over their estimate at placement (release 2.0, as measured at
  888 ps; release 1.3: 40 ps, release 1.1: 15 ps). The builder copies a clock gate
  beside each group of its registers, except where the registers lie within
  60 um (half perimeter), since every copy is clocked each cycle. Its cells
  stand at most 80 um apart, on its own rule of double spacing. After the
  builder, leaves more than 45 um from their gate hang on a repeater, cells
  that feed clock gates are BUFx12, gates that drive tree cells are ICGx5, the
  leaves of lockup latches move beside leaves of registers, and a leaf or a
  gate whose registers come more than 12 ps before the tree's mean gets a delay
  cell. Leaves of lockup latches get none (from release 2.0): a latch closes
  half a cycle after its chain's last register, and a padded one came last of
  all clock pins and cut its half-cycle path into a tile to +1.9 ps at 888 ps. Each SRAM's clock pin is then fed from the tree net nearby whose
  arrival meets the mean arrival of the top's registers.
- ``axi_clk``. It is ``core_clk`` divided outside the block, with aligned
  rising edges, so both are balanced as one group: the builder's ``axi_clk``
  tree gets delay cells at its root until its registers at the crossings meet
  the ``core_clk`` registers there.

Skew and the latest arrival are measured flat, over the registers of both
levels, by the flat timing check of ``make own-checks``, which fails over
75 ps of skew or a latest arrival at SS over 420 ps (release 1.1's targets).
Release 1.0 fed the register tree from the pin and delayed it at its root by
104 ps to meet the tiles, whose trunk of BUFx12 every 65 um reached the far
tile pins at 294 ps (run record 09).

.. list-table:: Clock figures of run 18, the signed-off layout (sign-off's netlists and parasitics)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - flat ``core_clk`` arrival at the registers, tile and top
     - 311.7 to 381.6 ps
     - 200.4 to 251.3 ps
   * - flat ``core_clk`` skew
     - 69.9 ps
     - 50.9 ps
   * - tile pins (flow estimate at the tree stage, target 166.0 ps)
     - 165.0 to 179.2 ps
     - 108.5 to 114.9 ps
   * - ``core_clk`` minus ``axi_clk`` at the crossing registers (tree stage)
     - -8.9 ps
     - -5.0 ps

Hold repair and scan order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired at the tree stage (10 ps margin), on global routes (8 ps) and,
when extracted hold falls under 0 ps, at the ECO stage (5 ps), on top of the
constraints' 8 ps. Repair may use the kit's HB delay cells, which the flow
otherwise bars with the other narrow cells. Once the tree stands, each run of
flops between ports, lockup latches and tiles is ordered again leaf by leaf
(``flow/scan_restitch.tcl``), so that most shift paths start and end on one
clock net: 4,522 of 5,315 in the tile and 5,555 of 7,861 at the top, against
1,305 and 1,727 in placement order. A run keeps its first and last flop and
its members, so chain lengths, ends and lockups stay as stitched.

.. list-table:: Hold cells on the final layouts, by class (``tools/hold_buffers.sh``)
   :header-rows: 1

   * - class
     - top, release 1.0
     - top, release 1.1
     - tile, release 1.0
     - tile, release 1.1
   * - scan hop within one clock leaf
     - 18
     - 7
     - 1
     - 5
   * - scan hop between clock leaves
     - 4,806
     - 1,337
     - 2,145
     - 355
   * - chain join at a lockup latch
     - 394
     - 200
     - 0
     - 0
   * - functional register to register
     - 229
     - 354
     - 46
     - 77
   * - from an input port
     - 2,822
     - 1,617
     - 309
     - 120
   * - to an output port
     - 138
     - 10
     - 0
     - 0
   * - ``core_clk`` and ``axi_clk`` crossing
     - 319
     - 220
     - 0
     - 0
   * - into or out of a tile pin
     - 428
     - 274
     - 0
     - 0
   * - SRAM pin
     - 461
     - 425
     - 0
     - 0
   * - total
     - 9,615
     - 4,444
     - 2,501
     - 557

Constraints
-----------

Each level has one constraint file for each mode of the specification, and a
flow file (``constraints/egt_tile.sdc``, ``constraints/egt_top.sdc``) that
leaves ``scan_en`` and test mode free, so that the shift paths get hold
repair. The files share the clocks (``egt_top_clocks.tcl``,
``egt_tile_clock.tcl``) and the port budgets (``egt_top_ports.tcl``,
``egt_tile_ports.tcl``). The hand-off package holds each mode's constraints
as written against the final netlist.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks (ps)
     - held
   * - func
     - core 941 and AXI 1,882, or 888 and 1,776 at the 1.125 GHz grade;
       ``tck`` 40,000
     - ``scan_en`` 0, test mode 0
   * - shift
     - core and AXI 10,000, ``tck`` 40,000, every port at 40% of its period
     - test mode 1; ``scan_en`` free, so that its paths are timed at the
       shift period
   * - capture
     - as func
     - ``scan_en`` 0, test mode 1
   * - bist
     - as func
     - ``scan_en`` 0, test mode 0
   * - tap
     - as func
     - ``scan_en`` 0, test mode free

Test mode is held at the outputs of the second stages of its two
synchronizers (``hold_test_mode`` in ``egt_top_test.tcl``), which fails when
it does not find exactly two. The tile has no test mode, and its modes differ
only in the clock period and in ``scan_en``, which the shift mode leaves
free as the top's does. Its ports take half the period on
each side, because a register in the spine drives every input and captures
every output.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 25 30 45

   * - exception
     - reason
     - proof or assertion
   * - ``set_max_delay`` 6,000 ps from ``scan_en``, flow files of both levels
     - the tester changes ``scan_en`` only while the clocks are stopped, one
       shift period before the next edge (scan test description, Capture), so
       its paths need the shift period less the port's 40% input budget, not a
       core cycle
     - the shift mode of both levels leaves ``scan_en`` free and times its
       paths at 10 ns against its input budget (40% at the top, 50% at the
       tile), at SS and FF and at both grades; its hold check stays, since it
       is a clocked port. Run 48, on release 2.1's layouts: worst setup from
       ``scan_en`` +2,853.3 ps at SS at the top (into ``g_tile[6]`` by the
       tile's view), +3,833.2 ps at the tile, and +2,874.5 ps on the flat
       netlists, with flat hold +53.8 ps at FF. The flat check fails when the
       shift mode has no path from ``scan_en``
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency``
       between ``tck`` and the core and AXI clocks, and
       ``set_false_path -hold`` on the same crossings
     - the BIST run bit and test mode enter the core and AXI domains through
       two-flop synchronizers, and BIST ``done`` leaves through one into
       ``tck``; the bound lets every first stage settle within one core cycle
     - sign-off's crossing check with the synchronizer entries of
       ``signoff/egt_top.toml``; the fail flags are a qualified crossing,
       sampled only after the synchronized ``done``, which the netlist BIST
       test exercises
   * - ``set_max_delay`` of one own period from ``core_rst_n``, ``axi_rst_n``
       and ``trst_n``, and one AXI period from ``core_rst_n`` to the AXI ready
       outputs
     - the resets are asynchronous; the bound covers their synchronizers, the
       test-mode bypass and the handshake outputs that they force low, with
       the output budget taken off, so a neighbour sees a handshake fall in
       time for its next edge
     - sign-off's reset crossing entries; the top bench's ``test=resets``
       asserts each reset between edges while each handshake is high
   * - ``set_false_path -hold`` from the three reset ports
     - in operation the core and AXI resets are released through their
       synchronizers; with test mode on the tester changes them only while the
       clocks are stopped, one shift period from the edges on either side; and
       ``trst_n`` rises only while ``tck`` is held, from one ``tck`` period
       before to one after
     - conditions on the integrator and the tester, given in the integration
       notes (Clocks and resets), the specification (Resets, Modes) and the
       scan test description (Test-mode entry), and repeated in sign-off's
       crossing entries; no test of the project drives a reset near a clock
       edge, so none shows what a release against them would do
   * - ``set_timing_derate`` 0.90 and 1.10 on the SRAM cells
     - the SRAMs have typical views only
     - none: a margin, so SRAM timing figures are estimates
   * - ``set_case_analysis`` on ``scan_en`` (func, capture, bist and tap) and
       on the test-mode synchronizer outputs (every mode but tap)
     - each mode holds its controls; ``scan_en`` changes only with the clocks
       stopped and test mode only through the TAP, so each is timed in the one
       mode that leaves it free: shift for ``scan_en``, tap for test mode
     - ``hold_test_mode`` fails unless it finds both outputs; the flat check
       fails when the shift mode has no path from ``scan_en``; sign-off reports
       17 exceptions with 3,492 excepted endpoints at the top and 4 with
       none at the tile (run 48)

Scan
----

The scan test description gives the chains, their definitions and the test
procedure. Each tile is stitched after its first global placement into nine
segments of 591 or 592 flops, each climbing the left half of a vertical stripe of
the tile and coming back down its right half, so that it starts and ends at
the tile's south-edge pins. The top's flops are cut into 36 stripes along the
spine with equal counts. Chain ``k`` starts on a flop beside ``scan_in[k]`` on
the west edge, runs out along the west half of its stripe towards the upper
tile of its column, through segment ``k mod 9`` of tiles ``k div 9`` and
``k div 9 + 4``, and back along the east half of its stripe to ``scan_out[k]``.
A chain's ``axi_clk`` flops come last in its outward piece, so that one latch
serves both the clock join and the tile join.
Once the clock tree stands, the flops between two joins are ordered again leaf
by leaf (see hold repair and scan order above). The order then follows the
leaves rather than the stripe's path, and the flop-to-flop distance along the
chains grows from 13.4 to 20.5 mm in the tile and from 44.7 to 49.0 mm at the
top (review row C2).

The chains hold 1,402 to 1,405 flops (longest 0.09% over the mean), with 116
lockup latches: 36 at each of the ``top>tile``, ``tile>tile`` and
``tile>top`` joins and 8 at ``core_clk>axi_clk`` (run 18 layout; the top's
placement moved with the tile's views, and two stripes more hold AXI flops). A latch at a
tile join stands beside the end of its segment, 3 um off the tile's edge, and
every latch is open while the launching clock is low.

.. figure:: egt_top_scan.png
   :width: 640

   The top's flops of each chain in one colour, lockup latches in white, tile
   and SRAM outlines in grey (layout of run 18).

Spare cells
-----------

From release 1.3 both levels carry groups of spare cells, so that a fault
found after the base layers are made can be fixed in metal alone. A group
holds 14 RVT cells: one ``SDFHx1`` (the chains' flip-flop), two ``NAND2x1``,
two ``NOR2x1``, two ``INVx1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``BUFx24`` (the strongest buffer that the repair stage uses), ``HB1xp67`` and
``HB4xp67`` (delay cells of the hold repair's kind) and ``TIELOx1``. The west
group of the top adds an ``SDFHx1`` for ``axi_clk``, a ``DFFASRHQNx1`` for
``tck`` (the kind of the TAP's registers, with asynchronous clear, review row
B5) and a ``DLLx1`` lockup latch (the kind of the chain joins, review row B4).

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - groups
     - cells
     - reach
   * - tile
     - 6 x 3 points over the core, 19.7 x 19.8 um
     - 18
     - 252
     - 15 um
   * - top
     - 13 x 3 points over the spine, 40.0 x 20.7 um; three points beside each
       tile row up each of the three channels; the west group and one more
       group at the spine's west end
     - 59
     - 829
     - 25 um

The spare stage (``flow/spares.tcl``) runs after the scan stitch and before
legalization. It makes each group by name, ``spare_<group>_<cell>``, with the
group named after its grid point (``spare_c03r1`` is column 3, row 1 of the
grid, ``spare_v1n2`` the third point up channel 1 beside the upper tile row).
Each group stands on three rows as near its grid point as the rows, the macros
with a 2 um clearance and the tap cells allow, and is fixed there, so the
detailed placer legalizes the design's cells around it. Every logic input and
the flip-flops' ``D``, ``SI``, ``SE`` and clock pins are on the group's own
``TIELOx1`` (net ``spare_<group>_low``), and every output is open. The gates,
buffer, delay cells, latch and tie cell are ``dont_touch``, so that no repair,
hold or leakage step uses, sizes or swaps them. The flip-flops are not, since
the clock tree builder stops on a held flip-flop; they have no clock and no
timing path, so no step has reason to touch them. The grid points at the top
that fall on an SRAM move to the nearest rows that hold the group, in the bands
or the logic gaps between the SRAMs.

The channels were added to the plan's grid over the spine because the port
buffers and their repeaters stand in the three channels between the tiles and
at the die's north and south edges, up to 72 um from the nearest spine group.
The pass-through registers and their port buffers fill the spine's west end
from its bottom to its top, so the west group stands 10 um above the spine's
lower edge and one more group 31 um above it. The farthest register or logic
cell lies 12.9 um from a group in the tile and 21.6 um at the top.

Spare flip-flops are made after the stitch and stay out of every chain: the
stitch, restitch and scan check leave ``spare_*`` out by name, and the scan
check counts the spare flip-flops apart (18 in the tile, 61 at the top) against
the number that the grid gives (review row B1). Every stage after the spare
stage compares each spare's master, place, orientation, fixed status,
``dont_touch`` and tie connection with ``build/<level>/spares.txt`` before it
saves its database (``flow/check_spares.tcl``), and ``scripts/check_spares.py``
checks the same on the final DEF together with the reach: every register and
logic cell, clock tree cells and physical cells aside, lies within 15 um (tile)
or 25 um (top) of a group. The hand-off package lists each level's spares by
group, name, master and place.

The spares are ordinary cells to sign-off: they are placed, their tie nets
routed, and DRC, LVS and power include them. Equivalence sees them as
unobservable. The placed summary gives cells, area and utilization with and
without them.

Rules for a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix that uses the spares keeps the base layers (``keep = base_layers``): no
cell is added, moved or removed, and only wires and vias change.

- A spare gate is taken off its tie net input by input, and its output joins
  the net it drives. The group's other cells stay tied.
- A spare flip-flop is connected to the nearest leaf of its clock, never to a
  trunk or a balance buffer, and joins a scan chain only at a hop whose two
  ends hang on that same leaf, so that the hop needs no lockup latch and the
  leaf's skew is unchanged.
- Where the new hop or a new path needs hold, the group's ``HB1xp67`` or
  ``HB4xp67`` goes on it. Hold at FF is thin at the top, and release 1.2's ECO
  already needed two hold cells on scan hops.
- An ``axi_clk`` flip-flop put into a ``core_clk`` run needs the west group's
  lockup latch, open on the low phase of the launching clock.
- A ``tck`` register uses the west group's ``DFFASRHQNx1`` with its clear on
  ``trst_n`` and, for the falling edge, the group's inverter on its clock; it
  stays out of scan like the TAP.
- The fix is judged by sign-off with ``[frozen]`` keeping the base layers and
  the spare check of the changed layout, which then lists the used spares as
  connected.

Functional ECO of release 1.2
-----------------------------

Release 1.2 adds the lane enable (Specification, Lane enable) to release 1.1's
routed top as a functional ECO, so that release 1.1's RTL, scripts and tile stay
as they are and ``make`` still rebuilds release 1.1. The change to the RTL, the
bench, the reference model and the unit benches is the patch
``eco/lane_enable.patch``, which ``make eco-source`` applies to a copy of the
sources in ``build/eco1/src``. The patched RTL is synthesized again
(``build/egt_top_eco1/synth.v``) as the reference of the sign-off equivalence
check. The layout does not come from that netlist. It is release 1.1's
``build/egt_top/final.odb`` with the delta added by ``flow/eco_lane_enable.tcl``,
then finished by the top's own ``flow/finish.tcl``.

The delta, ``eco/lane_enable_delta.sv``, describes the change against release
1.1's netlist. Its inputs are the inverted outputs of the AXI slave's state,
address, strobe and data registers, the synchronized resets and the next states
that release 1.1's netlist computes for the registers whose function changes.
Its outputs are their new next states: ``bresp_q``, ``rresp_q``, ``rdata_q[7:0]``
of the AXI slave, each lane's ``port_valid_q``, each cluster port's ``ready_q``
and each tile's ``tile_rst_n_q``. It holds the new registers, the
``u_axi.lane_enable_q`` register (``eco/lane_enable_register.sv``) and the flush
sequencer ``u_flush``, which is the patched RTL's own ``egt_lane_flush``. It is
synthesized alone and listed as cells by ``scripts/eco_cells.py``, and its
flip-flops take the names that resynthesis of the patched RTL gives them, so
that equivalence pairs every register.

.. list-table:: Steps of the ECO stage
   :header-rows: 1
   :widths: 25 75

   * - step
     - action
   * - bind
     - release 1.1's registers are found by their RTL names, each port bit of
       the delta is joined to its net, and each patched register's data input
       is moved to a new net that the delta drives from the old one
   * - place
     - each new cell starts at the mean of what it connects to, repeated 40
       times. A gate that drives a register of the release weighs that
       register 20 times and other registers of the release 4 times, so it
       sits beside the register and the release's late paths (the BIST mode
       through ``stop`` to ``ready_q`` and ``port_valid_q``) gain one gate and
       no wire. With every cell of the release locked, the detailed placer
       legalizes the new cells in the free sites, fillers removed
   * - clocks and resets
     - each flip-flop is joined to the nearest leaf net of its own clock that
       already clocks scan flip-flops (no clock gate between root and leaf),
       and each reset pin to the nearest copy of the synchronized reset of the
       same polarity
   * - scan
     - each flip-flop follows the nearest scan flip-flop of the release on its
       own leaf, so a chain gains a flip-flop of the domain it already has
       there and no lockup. The 8 AXI flip-flops join one ``axi_clk`` run, the
       21 of the sequencer ``core_clk`` runs
   * - first route
     - the wires of every net whose pins changed are removed and those nets
       routed again, incremental global route then detailed route, with 90% of
       the horizontal tracks on M2, M4 and M6 kept free in the spine's lower
       band (y = 66.7 to 77.8 um), where release 1.1's global route ran over
       capacity
   * - repair
     - on the extracted wires, with every cell and every untouched net of the
       release held by ``set_dont_touch``: ``repair_design`` (78 slew and load
       misses after the first route, on the long enable and flush wires), setup repair with a 25 ps
       margin, hold repair
   * - second route
     - the same incremental route for the repair's cells, then fill
   * - finish
     - the top's ``flow/finish.tcl``: database, DEF, netlist, extraction and
       its checks; then GDS, the five modes' constraints and the wires for the
       hand-off

The ECO added 283 cells to release 1.1's 34,764: 29 flip-flops, 140 cells of the
delta's logic, 112 repair buffers and 2 hold cells. No cell of the release
moved, went or changed its master, and 701 nets were routed again. The first
route, before repair, left 77 slew and 1 load miss on the unbuffered enable and
flush wires, up to 480 um long. The run record of release 1.2 gives the trials,
the cells by kind and the slack of the touched paths before and after.

.. list-table:: Release 1.2's ECO top against release 1.1's top (runs 21 and 18)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, every mode but shift, sign-off
     - +34.7 ps
     - +33.6 ps
   * - hold at FF, sign-off
     - +8.7 ps
     - +8.7 ps
   * - block power on the whole workload, each SRAM counted twice (the count
       up to release 2.0)
     - 122.51 mW
     - 122.585 mW
   * - placed cells at the top
     - 34,764
     - 35,047
   * - hold cells at the top
     - 4,444
     - 4,446
   * - flat ``core_clk`` skew, SS and FF
     - 69.9 / 50.9 ps
     - 69.8 / 50.6 ps
   * - longest chain (mean)
     - 1,405 (1,403.7)
     - 1,412 (1,404.5)

.. figure:: egt_top_eco1_cells.png
   :width: 640

   The ECO top of run 21: release 1.1's cells grey, the added flip-flops red,
   the delta's logic yellow and repair buffers cyan. The AXI register stands at
   the west end, the sequencer among the middle columns, and each lane's and
   cluster port's gate beside its register.

Metal-only ECO of release 1.4
-----------------------------

From release 2.0 this function is part of the RTL, and the ECO's stage has
left the head. Release 1.4 is built from its own commit.

Release 1.4 adds STATUS.FLUSH_ACTIVE and IDCODE version 2 (Specification, Flush
status, and the TAP table) to release 1.3's routed top in metal alone, with the
spare gates that release 1.3 placed. No cell is added, moved, removed or
resized, and the tile is release 1.3's. The change to the RTL, the reference
model and the benches is ``eco/flush_status.patch``, which ``make eco-source``
applies to a copy of the sources in ``build/eco2/src``. The patched RTL is
synthesized (``build/egt_top_eco2/synth.v``) as the reference of sign-off's
equivalence check and as the source of the new functions.

``scripts/eco2_patch.py`` compares the next state of every register of the AXI
slave, the TAP and the flush unit in release 1.3's final netlist with the
patched netlist's, by simulation of their cones over random patterns in which
the bits of one bus share a bias, so that wide address decodes are met. Exactly
``u_axi.rdata_q[2]``, ``u_tap.dr_q[28]`` and ``u_tap.dr_q[29]`` differ. The
script then finds, by function, the nets of the released netlist that the new
gates read, places the gates into a copy of that netlist with the library's
own cell functions, and compares every register again over three pattern sets.
Sign-off's equivalence check proves the result.

.. list-table:: New functions and the released nets they read
   :header-rows: 1
   :widths: 22 40 38

   * - register
     - new next state
     - released nets read
   * - ``u_axi.rdata_q[2]``
     - the released function OR (register decode AND AXI reset released AND
       index 1 AND any flush pending)
     - read state DECODE with a register-space address (``_11302_``), the AXI
       reset synchronizer's bypass select, address bits 3 and 2, and the two
       four-flag "no flush pending" terms of the flush unit's count logic
   * - ``u_tap.dr_q[28]``
     - the released function AND NOT (Capture-DR AND IDCODE selected)
     - Capture-DR (``_18144_``), IDCODE decode (``_18328_``), the released D
   * - ``u_tap.dr_q[29]``
     - the released function OR (Capture-DR AND IDCODE selected)
     - as for bit 28

The new term of ``rdata_q[2]`` joins the single-literal input of the AO221 that
forms the register's next state, not the register's D pin. The D pin's path
already runs from the table-read handshake through a hold cell with 189 ps of
setup slack at SS, which a gate pair behind the hold cell used up (-122 ps
with the gates 24 um away, -22 ps beside the register). At the AO221's C
input the new gates sit off that path.

.. list-table:: Spare gates used (``build/egt_top_eco2/used_spares.txt``, committed as ``runs/reports/egt_top_eco2_used_spares.txt``)
   :header-rows: 1

   * - group
     - cells
     - function
   * - ``spare_c02r2``
     - 2 ``NAND2x1``, ``NOR2x1``
     - STATUS select, beside the AXI slave's decode
   * - ``spare_c04r2``
     - ``NAND2x1``
     - FLUSH_ACTIVE, beside the flush unit's count logic
   * - ``spare_c04r1``
     - ``BUFx24``; 2 ``NAND2x1``, 2 ``INVx1``, ``AOI22x1``
     - repeater of the STATUS select (about 160 um); the IDCODE bits
   * - ``spare_c05r0``
     - ``AOI22x1``, ``INVx1``
     - the OR into ``rdata_q[2]``'s next state, beside its AO221

The stage (``flow/eco2.tcl``) takes each gate in order to the nearest free
spare of its kind, measured from the cells that drive its inputs and the placed
gates that read it, or from the cell it feeds where it lies on a register's
input path. It clears dont_touch on the spare and on its group's tie net,
moves the pins and sets dont_touch on both again, writes the table of used
spares, destroys the wires of the 27 nets whose pins changed and routes them
again incrementally. No repair, sizing, buffering or placement command runs, and a
miss stops the stage. The top's ``flow/finish.tcl`` then writes the database,
DEF, netlist and parasitics, and every stage's spare check reads the table.

.. figure:: egt_top_eco2_spares.png
   :width: 640

   The ECO's window of the top (x 71 to 251 um, y 47 to 152 um), drawn by
   ``make doc/egt_top_eco2_spares.png`` from the ECO's final DEF: cells grey,
   free spares yellow, used spares cyan and the wires of every net they join
   magenta. The SRAMs are the empty columns.

The 1.125 GHz grade
-------------------

Release 2.0 (revision C) is a new layout of both levels with release 1.4's
function, closed at 888 ps for the 1.125 GHz grade. The outline, the pins, the
SRAM places, the spare grid and the port budgets are release 1.4's, so the
same layouts also serve the 1.0625 GHz grade, and sign-off judges the one
layout of each level against both grades' limits.

Budgets
~~~~~~~

The port budgets stay in picoseconds (specification, section Port budgets),
so every ``core_clk`` port path loses the whole 53 ps (941 less 888 ps) inside
the block, and every AXI port path 106 ps (1,882 less 1,776 ps). Paths that
cross between ``core_clk`` and ``axi_clk`` lose 53 ps, since they are timed
over one core cycle. Sign-off's window for the port registers is 5% of the
period, 44.4 ps at 888 ps.

The pass-through bus has three stages across the 524 um die. Its registers
stand in 8 um regions at the ends of the spine (``u_bus.west_q`` west,
``u_bus.east_q`` east), and in run 18 the stages used the times below (the
time inside the clock after uncertainty, less the slack of
``runs/reports/egt_top_bus.txt``).

.. list-table:: Pass-through bus stages (ps)
   :header-rows: 1

   * - stage
     - inside at 941 ps
     - used at 941 ps
     - inside at 888 ps
     - left at 888 ps
   * - ``bus_in`` to ``u_bus.west_q``
     - 393
     - about 299
     - 340
     - about +41
   * - ``u_bus.west_q`` to ``u_bus.east_q``
     - 913
     - about 874
     - 860
     - about -14
   * - ``u_bus.east_q`` to ``bus_out``
     - 393
     - about 216
     - 340
     - about +124

The middle stage is therefore about 14 ps short. Its registers move inward,
the east register towards the west first, since its output stage has the
most to give, and the west register only as far as its input stage allows,
until each of the three stages keeps at least +10 ps at sign-off. The
registers stay the bus's only flip-flops, with only repeaters between them,
and the bus stays two cycles.

Closure plan
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - plan
   * - tile
     - Same outline, pins, spare grid and window depth. The first placement
       at 888 ps is read by register group before anything is changed: the
       divider's stages 8 to 9 (``u_divide.u_stage_8`` to ``u_stage_9``), the
       weight's scaling (``u_weight.u_total`` to ``u_scaled``) and the seed
       (``u_seed.u_middle`` to ``u_seed.u_seed``). A divider or sum stage may
       be rebalanced between its registers without a new cycle, but no read
       of window data may move past the sums of group B ahead of tile edge 8,
       seven edges after the compare, because the buffer holds only
       ``WINDOW_DEPTH + 7`` entries and an older entry can be rewritten after
       that (specification, section Cluster path; design review row F2). A
       later read needs a deeper buffer.
   * - top
     - Same outline, pins, SRAM places and spine, and spare groups on the
       same grid and reach. The worst paths at 888 ps are read by interface
       before the floorplan changes: the cluster table read, the lane
       calibration read and correction, the tile inputs and results across
       the channels, the tag merge, AXI, and the one-cycle core controls
       (LOAD, LANE_ENABLE) that run from the west end up to about 480 um.
   * - threshold voltage
     - Synthesis and repair run at 888 ps with the three threshold-voltage
       libraries. SLVT is kept to the cones that the slack report names, and
       every cell that keeps its margin at RVT is recovered to it. SLVT stays
       within 35% of cells at each level and over the block, counted with and
       without the spares.
   * - clock trees
     - Same structure. Flat ``core_clk`` skew at most 75 ps and latest arrival
       at SS at most 420 ps, with the tile's insertion delay matched at the
       top.
   * - power
     - Dynamic power rises with the clock, and leakage with every SLVT cell.
       The SRAMs are counted at 3.18 mW (256x64) and 2.12 mW (256x32), the
       same energy per access at 1.0588 times the rate. The workload's power
       at 888 ps, with its activity per cycle at the grade's clock, must keep
       the static IR drop within 0.6% in the tile and 1.8% at the top. The
       power of the same layout at 941 ps is recorded beside release 1.4's
       121.95 mW. Release 2.0.1 replaced this count: each SRAM by its Liberty
       alone, at full load (section Power at full load).
   * - constraints
     - One set of five mode files for each level, with the core and AXI
       periods given by the grade. The sign-off configurations set them for
       each mode, and the flow builds both levels at 888 ps.
   * - sign-off
     - ``egt_tile_1125`` and ``egt_top_1125`` at 888 ps, and ``egt_tile`` and
       ``egt_top`` at 941 ps, judge one layout of each level. The top's
       configurations take the tile's views from the one tile build, and each
       names its own grade's tile run as the tile's report, so that its
       levels check and the tiles' power come from the same grade (design
       review row F1). ``make signoff`` runs each grade's tile before its top.
   * - RTL
     - Changed only for a path that placement, sizing, threshold voltage and
       the floorplan cannot close, with the report that shows it. The
       function, the bench and the two-cycle bus stay, as do the latency
       (19 cycles, at most 20) and the throughput (8 hits and 4 tags per
       cycle). A cycle added before the tag FIFO lengthens the credit loop,
       so the credits and the FIFO depth grow with it.

Closure history
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 38 40

   * - class
     - run
     - seen
     - fix and result
   * - setup at placement
     - 00, 01
     - top -744.6 ps (TNS -209 ns), tile -1.4 ps: chains of small buffers
       left by global placement, a write-data net to all twelve SRAMs without
       a buffer tree, ``SE`` pins timed at the core period
     - buffers planned anew after placement, ``repair_timing -setup``, the
       long nets held to M4 to M7, ``scan_en`` bounded at the shift period;
       +60.7 ps and +29.0 ps
   * - hold after routing
     - 03
     - tile -1.6 ps at FF on extracted wires
     - one ECO round of 353 hold buffers; +10.1 ps at sign-off
   * - hold in shift at the top
     - 05
     - shift paths left free by the flow constraints
     - 4,467 hold buffers after the clock tree, most on ``SI`` pins; +9.4 ps
   * - global-route overflow
     - 05
     - 1,220 edges at the west end, then 4,520 along the spine
     - no rows in the edge strips; spine from 50 to 62 um; no overflow
   * - pin access
     - 05
     - 1,412 SRAM pins unreachable (DRT-0073)
     - SRAMs on the 2.16 um common grid; 0 router markers
   * - clock slew
     - 05
     - 85 ps at a ``tck`` trunk buffer, 68 to 83 ps at other trunks, against
       60 ps; resizing the trunks unbalanced the tree (flat skew 118 ps)
     - at most 40 um between tree cells; 57.2 ps worst in the flow, 32.3 ps
       at TT in sign-off, flat skew 80.5 ps
   * - port buffer
     - 05
     - ``axi_rst_n`` reached a held cell without a buffer
     - the legalize stage buffers such a port
   * - sign-off configuration
     - 05 to 08
     - constant outputs and unread inputs without a reason, two crossing
       entries matching nothing, the tile's GDS streamed again after its own
       run, the power recorded without the tiles
     - entries with the specification's reason, the tile signed off again,
       the power recorded again; SIGNOFF PASS at both levels
   * - hand-off
     - 10
     - a GDS streamed again from the same DEF differed from the one that
       sign-off read, by its timestamps alone
     - GDS written without timestamps; the tile signed off again on it
   * - clock slew in the tile
     - 11
     - two-group tile: 64.3 ps at a leaf under the gate of the register that
       keeps every entry's marks, 22 leaves over 214 um on one net
     - at most 20 um between tree cells; 50.2 ps, the tile's tree deeper
       (216 to 245 ps)
   * - flat skew
     - 09, 12
     - 96.5 ps with tile pins fed from nearby tree nets; 170.4 ps with the
       deeper tile
     - the tiles' own trunk with delay cells to a target, repeaters for far
       gate leaves, early leaves padded; 64.7 ps at SS and 42.7 ps at FF in
       run 13
   * - gate-level start state
     - 12
     - the tile's spacing assertion fired at the first edge from a start
       state of ones, before the reset reached the tile
     - the check starts at the first reset; the netlists are unchanged, and
       gate-level runs pass in run 13
   * - clock insertion and hold cells
     - 15 to 18
     - release 1.0: latest ``core_clk`` arrival 551.1 ps at SS, 9,615 hold
       cells at the top and 2,501 in a tile, top setup +3.9 ps (run
       record 09)
     - chains ordered by leaf after the tree, delay cells for hold, no cell
       distance bound in the tile, register tree hung on the trunk, trunk of
       BUFx16f every 80 um, gate copies at the top; see run record 10
   * - clock slew at gate inputs
     - 15
     - with gate copies, leaves that feed a dozen gates gave them 65 to 75 ps
       at SS
     - cells feeding gates sized up, gates that drive tree cells ICGx5;
       54.6 ps
   * - flat skew
     - 15
     - 80.1 ps at SS: gate repeaters put a stage ahead of the gates' own leaf
       cells, and the tag FIFO entries behind them came last
     - repeaters only past 45 um, gates that drive registers padded like
       leaves; 69.9 ps in run 17
   * - data slew
     - 16
     - sign-off's electrical check: one input of a routed detour at 355 ps
       against 320 ps
     - slew and load misses on extracted wires start an ECO round with
       ``repair_design``, and fail the final stage if any remain
   * - power goal
     - 16, 17
     - 122.82 mW and then 122.61 mW against a goal below release 1.0's
       122.60 mW: gate copies added 1.45 mW of clock power at the top
     - copies only of gates whose registers spread over 60 um, BUFx12 ahead
       of gates, leakage recovery at the ECO stage (13,630 logic cells to RVT)

Power at full load
------------------

Sign-off takes power over the workload's 3,000 measured cycles, in which every
lane has a hit in each cycle and every tile a cluster in every two cycles
(4,325 to 6,988 ns at 888 ps, 4,577 to 7,399 ns at 941 ps), at the typical
corner. Each SRAM counts by its Liberty alone: 2 x 1.345 pJ a cycle and
0.129 mW of leakage, 3.16 mW at 888 ps and 2.99 mW at 941 ps, since the top
limits have no SRAM entry. ``make power-report`` breaks the figures
down from sign-off's per-instance power. A cell that has no unit in its name
(repair buffers, cells named by synthesis) joins the nearest unit that it
drives, or else the nearest unit that drives it. All figures below come from
release 2.0.2's runs 42 and 43 on release 2.0's layouts, which give the same
figures as release 2.0.1's run 40 to the last digit. The SRAM views are
typical-only, so the figures are estimates.

.. list-table:: Block power by level, mW
   :header-rows: 1

   * - level
     - 888 ps, full load
     - 888 ps, whole run
     - 941 ps, full load
     - 941 ps, whole run
   * - block
     - 148.02
     - 96.06
     - 139.05
     - 90.47
   * - the top's own cells
     - 30.72
     - 21.28
     - 28.94
     - 20.08
   * - twelve SRAMs
     - 38.88
     - 38.31
     - 36.77
     - 36.24
   * - eight tiles
     - 78.42
     - 36.48
     - 73.34
     - 34.16
   * - one tile
     - 9.80
     - 4.56
     - 9.17
     - 4.27

The whole run includes the start-up and the table load through AXI, during
which the tiles and lanes are idle, so the tiles draw 2.15 times as much at
full load as over the whole run. The SRAMs and the bus draw nearly the same in
both, since every collar clocks its macro in every cycle and the bench drives
the bus throughout. At 888 ps the top's own cells split into clock 6.06 mW,
sequential 8.69 mW and combinational 15.97 mW, and a tile's into 2.07, 4.55
and 3.19 mW. Leakage at the typical corner is 1.63 mW at the top (SRAMs
included) and 0.10 mW in a tile.

.. list-table:: Units at 888 ps and full load, mW (largest first)
   :header-rows: 1

   * - top unit
     - mW
     - tile unit
     - mW
   * - eight tiles
     - 78.42
     - clock tree
     - 1.84
   * - twelve SRAMs (256x64 3.24, 256x32 3.19 each)
     - 38.88
     - window
     - 1.61
   * - bus
     - 8.99
     - merge
     - 1.40
   * - lanes
     - 7.59
     - seed
     - 1.24
   * - clock tree
     - 5.04
     - divider
     - 1.02
   * - tag streams
     - 4.71
     - compare
     - 1.02
   * - cluster ports
     - 2.64
     - weighting
     - 0.76
   * - clock gate copies
     - 0.68
     - input and pass registers
     - 0.69
   * - hold cells
     - 0.44
     - choice
     - 0.19
   * - table access, scan lockups, AXI, control, BIST, TAP
     - 0.62
     - hold cells
     - 0.03

The spare cells draw nothing, and 50 cells of the top (9 uW) reach no unit.
The full tables of both grades stand in run record 18.

Levers for release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Each lever below is given with the figure of its line at 888 ps and full load,
for the top and for all eight tiles together, and with an estimate of its
reach. The estimates are not measured, and together they come to about
4.6 to 9.0 mW of the block's 148.02 mW (3% to 6%). Release 2.1 sets its target
from them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - lever
     - line (mW)
     - reach (mW)
     - basis and risk
   * - clock network
     - top buffers 5.04 (232 BUFx12, 359 BUFx8, 204 BUFx4, 8 BUFx16f, all
       SLVT), gate copies 0.68; tile buffers 8 x 1.84
     - 1.5 to 3.4
     - buffer internal power is 2.41 mW at the top and 8 x 0.82 mW in the
       tiles, and only that part falls with smaller or fewer buffers. One
       drive step less at the leaves, at the measured internal power of each
       size (about 4.9, 2.0 and 0.7 uW a buffer for x12, x8 and x4), reaches
       about 0.7 mW at the top and up to 8 x 0.29 mW in the tiles. Merging
       gate copies saves at most their internal 0.39 mW. Risk: leaf slew
       (60 ps in the tile) and the flat skew bar of 75 ps, which the trunk
       allowance already sets
   * - registers clocked while they hold
     - top 1.02 (2,047 flops whose output does not toggle in the window:
       cluster ports 0.35, lanes 0.24, tag streams 0.15, AXI 0.12, control
       0.05, BIST 0.05, table access 0.05); tiles 8 x 0.36
     - 0.7 to 1.0
     - the AXI, control, BIST and table-access registers at the top
       (0.27 mW) and the holding registers of the lanes and cluster ports
       (0.59 mW, not yet traced to single registers) can take a gate, which
       itself draws about a fifth of what it saves. The tiles' holding flops are single bits of registers
       whose gate opens in every traffic cycle (review row P3), so they give
       little. Risks: TAP registers stay ungated (IEEE 1149.1, 2 uW); a gate
       must also open for the register's synchronous reset (``lane_enable_q``
       through ``axi_rst_n``, ``vertex_q`` and the BIST ``done_q`` through a
       core reset)
   * - hold cells on nets that toggle in every cycle
     - top 0.44 (bus 1,037 cells 0.19, lanes 787 cells 0.12, cluster ports
       992 cells 0.09, tag streams 0.04); tiles 8 x 0.03
     - 0.2 to 0.4
     - the bus input hold cells go only if the west registers' clock moves
       earlier, and they carry the top's worst hold (+9.0 ps at
       ``u_bus.west_q[119]``); the others follow the macro and lockup clocks
   * - SLVT leakage
     - top 0.07 (3,101 cells), tiles 8 x 0.09 (5,500 cells each)
     - 0.2 to 0.5
     - typical-corner leakage of SLVT cells, of which LVT keeps about a
       third; most tile SLVT cells sit on the divider and weight paths that
       hold +34 ps at 888 ps
   * - cells upsized beyond their paths' need
     - logic cells of drive 4 or more: top 7.29, tiles 8 x 0.51; repair
       buffers: top 11.26, tiles 8 x 0.92
     - 1.0 to 1.7
     - 10% to 15% of the drive-4 line by downsizing where slack exceeds
       20 ps, as repair's power recovery does; the setup margin of +10 ps at
       888 ps limits it
   * - bus repeaters
     - bus 8.99: registers 2.04, repeaters and repair buffers 6.95 (3,107
       cells)
     - 1.0 to 2.0
     - 15% to 30% of the repeaters' power by smaller repeaters at a longer
       spacing within the stages' slack (+24.1 and +30.1 ps at 888 ps); the
       wires' switching power stays
   * - SRAM clock gates
     - SRAMs 38.88
     - 0
     - every lane SRAM is read on every hit and every table in every cycle at
       full load; the SRAMs draw 38.31 mW over the whole run too, so a gate
       saves only idle power, which the requirements do not judge

Recovery plan for release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision D must draw at least 5.0 mW less than revision C at full load at
both grades (at most 143.0 mW at 888 ps and 134.3 mW at 941 ps), with every
bar of release 2.0 held. The plan below acts on the lines of release 2.0.1's
breakdown at 888 ps. Each lever is judged at placement or clock tree, then
measured at full load by sign-off's power check with the same window,
workload and count, on its own line of ``make power-report``. A lever whose
gain is smaller than its cost in slack, hold cells, skew or congestion is
recorded and left out.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 10 30

   * - lever
     - change (level, unit, cells or registers)
     - line (mW)
     - expected gain (mW)
     - risk and the check that shows it
   * - tile clock tree
     - tile, ``[cts]`` of the tile's settings: a wider leaf span and more
       sinks a leaf, smaller leaf buffers, the x12 kept for the root
     - tile tree buffers 8 x 1.84 (652 buffers)
     - 1.0 to 2.3
     - leaf slew at the typical corner (60 ps), the tile's insertion delay,
       which the top's trunk allowance assumes, and flat skew (75 ps);
       the flow's clock slew check, sign-off's clock checks, the flat timing
       check
   * - top clock tree
     - top, ``[cts]`` of the top's settings: one drive step less at the leaves,
       fewer gate copies
     - top tree buffers 5.04 (803), gate copies 0.68 (288)
     - 0.5 to 1.0
     - latest arrival (420 ps) and flat skew; the hold of the bus inputs,
       which follows the west registers' clock
   * - power recovery
     - both levels, after the tree's repairs: cells downsized and SLVT cells
       moved to LVT where a path keeps the stage's setup margin
     - drive 4 or more: top 7.29, tiles 8 x 0.51; repair buffers top 11.26,
       tiles 8 x 0.92; SLVT leakage top 0.07, tiles 8 x 0.09
     - 1.2 to 2.2
     - setup at SS (at least +10 ps at 888 ps after routing); sign-off's
       slack check and the flat timing check
   * - bus repeaters
     - top, ``u_bus`` and the repair cells between its two flop stages:
       smaller repeaters at a longer spacing
     - bus repeaters and repair cells 6.95 (3,107 cells)
     - 1.0 to 2.0
     - the stages' slack (+24.1 and +30.1 ps at 888 ps); the bus stays two
       cycles through its two flop stages
   * - registers clocked while they hold
     - top RTL: 24 new gates through the clock-gate wrapper, each opened by
       its block's synchronous reset (BIST compare of every SRAM collar, the
       BIST sequencer, the AXI write and read channels, table access, lane
       flush, tag FIFO fill count, load control); none in the tile
     - top holding registers 1.02 (2,108 flops), of which 367 flops can take
       a gate
     - 0.40 (up to 0.6 with their leaf nets)
     - six modules gain a scan enable port; each gate needs a directed test
       that its register still resets, shifts, captures and holds; new enable
       paths from ``axi_clk`` registers and ``tag_ready``
   * - hold cells on the bus inputs
     - top, about 1,037 cells, only with the west registers' clock moved
       earlier
     - hold cells that serve the bus 0.19
     - 0.1 to 0.2
     - the top's worst hold (+9.0 ps at ``u_bus.west_q[119]``) and the
       4,800 hold cell bar; flat hold at least 0
   * - SRAM clock gates
     - none
     - SRAMs 38.88
     - 0
     - every SRAM is read in every cycle at full load

The holding registers were traced to single registers with
``scripts/holding_registers.py`` (``make power-holding``) on the per-instance
power of run 40 at 888 ps, and the table with each register's reason, load
enable and gate stands in ``doc/holding_registers.rst``. Of the top's 0.59 mW
in the lanes and cluster ports, 389 uW sits on data bits behind gates that
already open for every hit or cluster and 71 uW on valid bits, reset copies
and credit counters that load in every cycle. Only the BIST compare registers
beside each SRAM (131 uW) can take a gate there. Every holding bit of the tile
belongs to a register whose gate opens with every hit or cluster, so the tile
gains nothing from new gates. The register lever is therefore last in the
plan, and the RTL changes only if the layout levers fall short of the target.

Revision D as measured
~~~~~~~~~~~~~~~~~~~~~~

Revision D's first layouts, signed off in the checkout (run 45, run record
20) and released unchanged by the release run (run 46, run record 21), draw 141.32 mW at 888 ps and 132.72 mW at 941 ps at full load, 6.70 mW
and 6.32 mW (4.5%) under revision C's, against a target of 5.0 mW and an aim
of 7.0 and 6.6 mW. ``make power-report`` gives each lever's gain on its own
line at 888 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - lever
     - expected (mW)
     - measured (mW)
     - line, revision C to D
   * - tile clock tree
     - 1.0 to 2.3
     - 2.82
     - 8 x (1.844 to 1.491), 652 to 411 tree cells
   * - tile registers and threshold
     - in power recovery
     - 1.70
     - 8 x 0.213 mW: registers 4.549 to 4.355 mW a tile, SLVT leakage
       0.088 to 0.058 mW, merge and seed 0.14 mW
   * - top power recovery and bus repeaters
     - 1.2 to 2.2 and 1.0 to 2.0
     - 2.29
     - the top's own cells 30.72 to 28.43: lanes -1.06, bus -0.57 (its
       repeaters 6.95 to 6.46), cluster ports -0.28, tag streams -0.22, hold
       cells -0.10, table access -0.07; logic of drive 4 or more 7.29 to
       1.47 mW
   * - top clock tree
     - 0.5 to 1.0
     - 0.01
     - left out: without BUFx12 the builder copied 56 gates instead of 288
       (0.39 mW less on revision C's tile), but on revision D's placement the
       tree came 90 ps later, an SRAM clock pin reached 421.8 ps against the
       420 ps bar and the lanes' SRAM reads failed setup by 4.3 ps
   * - registers clocked while they hold
     - 0.40
     - not applied
     - left out of the RTL, since the layout levers reach the target: 24 new
       gates in six modules, each with its tests, for about 0.27% of the
       block; the line moved from 1.019 to 0.975 mW at the top with the other
       levers
   * - bus-input hold cells
     - 0.1 to 0.2
     - not applied
     - not tried; the hold cells that serve the bus went from 0.186 to
       0.145 mW with the recovery alone
   * - SRAMs
     - 0
     - -0.12
     - 38.880 to 38.995 mW, by their output pins' switching into the
       recovered lanes

The twelve SRAMs and the tiles' data units stay as they were. The top draws
its SLVT share up from 8.4% to 8.9% and the tile down from 19.7% to 13.7%,
so the block's share falls from 18.1% to 13.0%.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - risk in the requirements
     - answer
     - measured in
   * - hold in shift at tile-to-top joins and at the divided-clock crossings
     - a lockup latch at every join; hold repair on the shift paths. The worst
       hold path in shift (+8.7 ps) lies within a lane's segment; the worst at
       a join is +17.0 ps (``top>tile`` lockup), at ``core_clk>axi_clk``
       +19.4 ps, and at the functional crossings +39.0 ps
       (``axi_clk>core_clk``) and +46.3 ps (``core_clk>axi_clk``), with
       ``axi_clk`` balanced to ``core_clk`` at the crossings
     - run 18, FF; ``runs/reports/egt_top_hold.txt``
   * - north ports, the 288-bit bus and the tag streams through the channels
       and on M7 beside the SRAM pins
     - 62 um spine, bus stages at the spine ends, ports over their columns.
       After repair on global routes 86 horizontal gcell edges exceed the
       adjusted capacity (15% of tracks kept free) by up to three tracks, in
       the band below the SRAMs (y about 75 um) beside the middle columns
       (x about 175 to 275 um), where the tag streams, the tile result pins
       and the trunk's lower branch cross the SRAM pin fields (run record
       09). Detailed routing leaves no marker. M7, the only signal layer over
       the tiles, carries 53.5 mm (7.8%) of the routed wire and M6 32.0%. The
       bus stages keep +93.9 ps (``bus_in``), +39.0 ps (between stages) and
       +177.3 ps (``bus_out``)
     - route stage of the run 18 layout; run 18, SS;
       ``runs/reports/egt_top_congestion.txt``, ``egt_top_bus.txt``
   * - the 32-way compare under the bump grid
     - tile at 58% utilization, fed over its M6 pins. Its worst setup paths
       (+43.4 ps) run through the divider's stages and the weight's scaling;
       the worst drop is 1.89 mV (0.27%), at the tile's root clock buffer
       near its centre, which drives the first level of a tree without a
       bound on cell distance
     - run 16, SS and workload power; ``runs/reports/egt_tile_paths.txt``,
       ``egt_tile_ir.txt``

Hold at the joins, FF corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ../runs/reports/egt_top_hold.txt
   :literal:

Bus stages and congestion
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: ../runs/reports/egt_top_bus.txt
   :literal:

.. include:: ../runs/reports/egt_top_congestion.txt
   :literal:

Tile paths and drop
~~~~~~~~~~~~~~~~~~~

.. include:: ../runs/reports/egt_tile_paths.txt
   :literal:

.. figure:: egt_tile_ir.png
   :width: 480

   Static drop on VDD in the tile, the worst point of each square micron, from
   dark blue (none) to red (1.89 mV), run 16.

.. include:: ../runs/reports/egt_tile_ir.txt
   :literal:
