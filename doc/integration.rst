Integration notes
=================

These notes are for the chip team that places ``egt_top`` in the trigger ASIC.
Ports, registers and the outcome of requests that meet are given in the
interface description, and the function in the specification.

Clocks and resets
-----------------

``axi_clk`` must be ``core_clk`` divided by two, with its rising edges aligned
to rising edges of ``core_clk`` at the block's pins, because every crossing
between the two is timed as synchronous. ``tck`` is asynchronous to both.

Each reset may be asserted at any time and must be held for at least its
minimum length (16 ``core_clk`` cycles for ``core_rst_n``, 8 ``axi_clk`` cycles
for ``axi_rst_n``, 2 ``tck`` cycles for ``trst_n``) with its clock running.
``trst_n`` must be pulsed once after power-up, since the TAP's registers have no
other reset and the BIST run bit that they hold stops every hit and cluster
while it is unknown.

``trst_n`` must rise only while ``tck`` is held: no edge of ``tck`` from one
``tck`` period (40 ns) before the rise of ``trst_n`` to one period after it.
The TAP's registers are released without a synchronizer, so a rise near a
``tck`` edge could release one of them at that edge and not another, for
example the BIST status taking ``done`` without its fail bits. ``core_rst_n``
and ``axi_rst_n`` may rise at any time in operation, since each passes its
synchronizers; with test mode on (scan) they change only while the clocks are
stopped, as the scan test description gives. The constraints check no removal
or hold from the three reset ports, on these conditions.

Speed grades
------------

One part serves two speed grades. The grade sets only the at-speed periods of
``core_clk`` and ``axi_clk``. The function, the port budgets in picoseconds,
the clock uncertainty and the shift and ``tck`` periods are the same for both
(specification, section Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - ``axi_clk``
     - constraints
     - sign-off configurations
     - block power
   * - 1.0625 GHz
     - 941 ps
     - 1882 ps
     - one SDC per mode and grade, named with the grade
     - ``egt_tile``, ``egt_top``
     - 132.72 mW
   * - 1.125 GHz
     - 888 ps
     - 1776 ps
     - one SDC per mode and grade, named with the grade
     - ``egt_tile_1125``, ``egt_top_1125``
     - 141.32 mW

Both grades' configurations judge the same layout of each level.

Block power is taken at full load, over the workload's 3,000 measured cycles,
in which every lane has a hit in each cycle and every tile a cluster in every
two cycles, at the typical corner (revision D, run 45). Each tile draws
8.63 mW at 941 ps and 9.24 mW at 888 ps. Each SRAM counts by its Liberty
alone, about 3.0 mW at 941 ps and 3.2 mW at 888 ps. The SRAMs' views are
typical-only, so the power figures are estimates. Static IR drop at that
power is 1.18% (941 ps) and 1.25% (888 ps) at the top against 1.8%, and
0.33% and 0.35% inside a tile against 0.6%. Revision C drew 139.05 and
148.02 mW. Over the whole workload, table
load included, the block draws less (implementation document, section Power
at full load). Figures of releases 1.0 to 2.0 counted each SRAM twice and
averaged the whole workload, so they are not comparable.

Bring-up sequence
-----------------

1. Release ``axi_rst_n`` and ``core_rst_n``, and pulse ``trst_n``.
2. Write CONTROL.LOAD = 1 and wait for STATUS.LOAD_ACTIVE = 1.
3. Write the calibration words of all eight lanes (lower half first, then the
   upper half, which stores the word) and the 256 words of the four cluster
   tables.
4. Write MATCH_CUT and FINAL_CUT if the reset values (16 and 4) do not suit.
5. Write CONTROL.LOAD = 0. Clusters are accepted and hits taken from then on.

A lane disabled in LANE_ENABLE flushes its tile. From release 1.4, software
that enables the lane again soon after should first read STATUS until
FLUSH_ACTIVE is 0, and then write LANE_ENABLE, so that no hit is lost to the
flush. The rule and its edges are given in the specification, section Lane enable.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register. Data registers shift bit 0 first, from ``tdi`` towards ``tdo``. The
tester changes TMS and TDI after the falling edge of ``tck`` and samples
``tdo``, which changes on the falling edge, at the rising edge. The instruction
and the run and test-mode bits take their new values on the falling edge of
``tck`` in Update-IR and Update-DR. Capture-IR loads 0001.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
     - captured value, and what an update does
   * - 0001
     - IDCODE, selected in Test-Logic-Reset
     - identification
     - 32
     - ``0x2E670001`` from release 1.4, ``0x1E670001`` before; an update
       does nothing
   * - 0100
     - BIST
     - BIST control and status
     - 14
     - ``{done, fail, fail_by_sram[11:0]}``, ``done`` in bit 13; the update
       loads bit 0 as the run bit
   * - 0101
     - SCAN_CTRL
     - test mode
     - 1
     - the test-mode bit; the update loads it
   * - 1111 and every other code
     - BYPASS
     - bypass
     - 1
     - 0

.. list-table:: IDCODE fields
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 2 from release 1.4, 1 in earlier releases
   * - 27:12
     - part number
     - ``0xE670``
   * - 11:1
     - manufacturer
     - 0, for chip integration to replace with its own code
   * - 0
     - fixed
     - 1

The IDCODE identifies the function and the register map, not the layout
revision (version 2 has STATUS.FLUSH_ACTIVE). Release 1.4 is the first metal
revision of revision B (release 1.3), and only the version field tells the two
apart. Revisions C (release 2.0) and D (release 2.1) keep ``0x2E670001``,
so release 1.4 and revisions C and D return the same IDCODE with different
scan chains, because each revision's chains are stitched anew by its
placement. Scan-chain definitions and test programs must therefore be chosen
by the part's marking, and every file set of the hand-off package names its
revision and grade (design review row F3). A tester that compares the whole
IDCODE must expect ``0x2E670001`` on a part of release 1.4 or later, with the
manufacturer field that chip integration has set.

BIST through the TAP
--------------------

One controller runs March C- on all twelve SRAMs in parallel. A run starts
from Test-Logic-Reset (``trst_n`` pulsed, or five ``tck`` cycles with TMS at 1)
or from Run-Test/Idle, and follows these steps. TMS and TDI give one value a
``tck`` cycle, and TDI is shown bit 0 first. The netlist test
``tests/xcheck/xcheck_tb.sv`` runs each step as the task named in the last
column, in this order, and logs it as ``bist step NAME``.

.. list-table::
   :header-rows: 1

   * - step
     - TMS
     - TDI
     - ``tck`` cycles
     - result
     - netlist test
   * - select
     - 0 (from Test-Logic-Reset only), 1 1 0 0, then 0 0 0 1, then 1 0
     - 0 0 1 0 while in Shift-IR
     - 11 from Test-Logic-Reset
     - BIST selected, TAP in Run-Test/Idle
     - ``bist_select``
   * - start
     - 1 0 0, then thirteen 0 and one 1, then 1 0
     - 1, then thirteen 0
     - 19
     - the run bit rises in Update-DR; clusters are refused, hits dropped and
       STATUS.BIST_ACTIVE set while the march runs
     - ``bist_start``
   * - wait
     - 0 for 70 cycles
     -
     - 70
     - the march is done: ``done`` rises 2,565 core cycles (2,414 ns at
       941 ps), or 2,564 with LOAD set, after the first core edge that sees the
       synchronized run bit. A change of ``done``, at the end of a run or by a
       core reset, is captured in Capture-DR from the fourth rising ``tck``
       edge after the core edge that makes it (the fifth when the first stage
       of its synchronizer misses the change)
     - ``bist_wait``
   * - read status
     - as start
     - as start, so that the run bit stays at 1
     - 19
     - ``tdo`` gives ``fail_by_sram[0]`` first and ``done`` last; a good part
       reads done 1, fail 0 and ``fail_by_sram`` 0
     - ``bist_read``
   * - finish
     - as start
     - fourteen 0
     - 19
     - the run bit falls; ``done`` and the flags stay readable until the next
       run or a core reset
     - ``bist_finish``

BIST leaves every SRAM word at zero, so the tables must be loaded again before
operation. The netlist test requires ``done`` at the first read after the
70-cycle wait, 2,560 accesses at every SRAM within 2,560 consecutive core
cycles, and none after ``done``.

.. list-table:: Cycle counts on the final netlists
   :header-rows: 1

   * - figure
     - core cycles
     - measured as
   * - first TAP step to the read that shows done
     - 5,042
     - ``FIGURE bist_tap_cycles``: from the start of the select step to the end
       of the read step
   * - the march at the SRAM pins
     - 2,560
     - ``FIGURE bist_march_cycles``: first to last access, the same at all
       twelve SRAMs, 10 operations on each of 256 words
   * - the controller's run
     - 2,565
     - the specification's count from ``X``, the first core edge that sees the
       synchronized run bit high, to the edge that raises ``done`` (2,564
       with LOAD set, as the specification gives): the
       handover, the start, the march and the drain of the last compare; the
       top bench (``test=bist``) checks that ``done`` is not seen within 2,564
       core cycles of the run bit's rise

The first two figures are written by the run ``tools/xcheck.sh
build/own_checks/bist_netlist/run.log TOP TILE +bist``, which ``make
own-checks`` starts on the netlists that sign-off writes. The values above come
from that log on the final netlists of sign-off runs 16 and 18,
and the RTL gives the same counts. Both stay far under the limit of 50,000
cycles.

Failing SRAMs
~~~~~~~~~~~~~

Each SRAM's collar compares every read with the expected word and keeps a
sticky fail flag, which a new run and a core reset clear. ``fail`` is the OR of
the flags. The TAP samples the flags once, when the synchronized ``done``
rises, so the status reads 0 until then.

.. list-table:: ``fail_by_sram``
   :header-rows: 1

   * - bits
     - SRAM
     - instance
   * - 0 to 7
     - lane calibration SRAM of lane 0 to 7 (256x64)
     - ``g_lane[l].u_lane.u_sram.u_ram``
   * - 8 to 11
     - cluster table of column 0 to 3 (256x32)
     - ``g_column[c].u_cluster.u_sram.u_ram``

``make own-checks`` also runs the netlist test with SRAM models in which one
cell of cluster table 2 is stuck (``tests/unit/test_logic/fault``,
``+stuck_ram=xcheck_tb.dut.g_column[2].u_cluster.u_sram.u_ram``). Every whole
run then reads done 1, fail 1 and ``fail_by_sram`` ``0100_0000_0000`` (bit 10
alone), in ``build/own_checks/bist_netlist_stuck/run.log``.

Runs cut short
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event during a run
     - what follows
   * - ``trst_n`` low, or Test-Logic-Reset through TMS
     - The run bit clears (at once for ``trst_n``, on the falling edge of
       ``tck`` for TMS). It passes its two-stage synchronizer and the register
       of the load handover, and the controller issues no operation from the
       edge at which it sees the run bit low. The collars return to the
       lookups or the table port at that edge, and ``done`` stays 0. The TAP
       is in Test-Logic-Reset with IDCODE selected, and the BIST status reads
       0. The run bit was seen low, so select and start begin a new run at
       once.
   * - ``core_rst_n`` low
     - The controller, its ``done`` and every fail flag clear, and the collars
       return to their other ports at the first core edge of the reset. The
       run bit in the TAP stays 1, but a run starts only on a run bit seen low
       since the last core reset, so nothing restarts and the status reads 0.
       Finish, then start, begins a new run.
   * - ``axi_rst_n`` low
     - The run goes on, since the controller is in the core domain.
   * - the run bit cleared by Update-DR before ``done``
     - as for Test-Logic-Reset, except that the TAP and its instruction stay
       where TMS takes them

In both cut-short cases the SRAMs hold a part of the march and must be loaded
again. The netlist test cuts a run short each way, part-way through the march,
and checks that the accesses stop within eight core cycles, the status reads 0,
IDCODE is selected after ``trst_n``, no run restarts after the core reset, and
the next whole run passes. On the final netlists the last access came 3 core
cycles after ``trst_n`` fell, and none came after ``core_rst_n`` fell. No bench
resets the AXI domain during a run.

Scan
----

Scan is entered by shifting 1 into the SCAN_CTRL data register. Chains,
their definitions, the shift clocks and the capture procedure are given in the
scan test description.

Hand-off package
----------------

``make handoff`` builds both levels (stages whose inputs are unchanged are
reused by content) and gathers under ``build/handoff/`` one layout of each
level as the four sign-off runs in ``build/signoff/`` judged it:
``egt_tile_1125`` and ``egt_top_1125`` at 888 ps, ``egt_tile`` and
``egt_top`` at 941 ps. It starts no sign-off run. ``make signoff`` runs the
four in that order and then ``make handoff handoff-tests``. With
``HANDOFF_LEVELS=egt_tile`` the tile alone is gathered from its two runs.

Release 2.1.1's package holds revision D, gathered from its four sign-off
runs, each PASS. Every file name carries the revision
(``LEVEL_revD``), and each constraint set also its grade (``g1125`` or
``g10625``).

.. list-table::
   :header-rows: 1

   * - file, for each of ``egt_tile`` and ``egt_top``
     - contents
     - judged as
   * - ``LEVEL_revD.gds``
     - layout; the top's holds the tile's, and the SRAMs as empty cells
     - read by both of the level's runs (the tile's also by both of the
       top's)
   * - ``LEVEL_revD.v``, ``LEVEL_revD.pg.v``
     - final netlist, and the same with supply pins for LVS
     - written by both runs from the DEF they read, and equal between them
   * - ``LEVEL_revD_SS.spef``, ``LEVEL_revD_TT.spef``,
       ``LEVEL_revD_FF.spef``
     - parasitics at each corner that sign-off timed
     - written by both runs, and equal between them
   * - ``LEVEL_revD_g1125_MODE.sdc``, ``LEVEL_revD_g10625_MODE.sdc``
     - constraints of each mode (func, shift, capture, bist, tap) and grade,
       written against the final netlist, with the port budgets counted from
       the built clock tree; the shift sets leave ``scan_en`` free, with its
       input budget of 4,000 ps (top) or 5,000 ps (tile) of the 10 ns shift
       period, so that its paths are timed within 6,000 ps of the top's port
       and 5,000 ps of a tile's pin
     - made from the mode's constraints and the final layout, which the
       grade's run read, with the clocks at that grade's periods
   * - ``LEVEL_revD_scan_chains.txt``
     - chain definitions (see the scan test description)
     - traced from the final DEF, which the runs read
   * - ``LEVEL_revD_spares.txt``
     - spare cells with group, master, place and orientation, each marked used
       or free
     - checked on the final DEF, which the runs read
   * - ``egt_tile_revD.lef``, ``egt_tile_revD_ss.lib``,
       ``egt_tile_revD_tt.lib``, ``egt_tile_revD_ff.lib``
     - the tile's abstract and timing views
     - read by both of the top's runs
   * - ``egt_top_revD_integration.rst``
     - these notes
     - must give IDCODE ``0x2E670001`` (``HANDOFF_IDCODE`` in ``handoff.mk``)

The tile is built for the top's cluster slots: it must receive its clusters an
even number of cycles apart, since its second candidate group uses each unit
three cycles after the first. Its views do not carry that rule, and the tile's
simulation model asserts it.

``build/handoff/manifest.json`` gives the release, revision and IDCODE, and
lists every file with its revision, grade (``1.125 GHz``, ``1.0625 GHz`` or
``both``), size, SHA-256, source and the hash that sign-off saw. It also
records the commit and whether the work tree was clean, the version line of
every stage log, the sign-off and Python versions, and each run's folder,
grade, period and verdict. Gathering fails, and writes no manifest, when a run
is missing, not PASS or timed at another period than its grade's, when a file
differs from the one that its runs read or wrote, when the two grades' runs
wrote different netlists or parasitics, when a constraint set carries the
other grade's period, or when the integration notes do not give
``0x2E670001``.

``make handoff-check`` checks a gathered package again against its manifest
and the runs, with the revision and grade of every file. Any change to a
packaged file fails it, for example
``echo >> build/handoff/egt_top/egt_top_revD_g1125_func.sdc`` followed by
``make handoff-check``. ``make handoff-tests`` (``tests/handoff/run.sh``) sees
that check fail on a constraint set with one byte changed and on a manifest
with the grades of the two func sets swapped, and gathering fail when the two
grades' netlists differ. Figures that rest on the SRAMs' typical-only Liberty
are estimates.

Release 1.4's package is gathered at release 1.4's commit (5e2fb8d) by
``make handoff-eco2`` in ``build/handoff_eco2/``. It holds the ECO top
(``egt_top_eco2``'s run) under the name ``egt_top``, release 1.3's tile files
byte-equal to release 1.3's package, and that release's integration notes as
``egt_top_integration.rst``. Its gathering fails unless the notes give
``0x2E670001``.
