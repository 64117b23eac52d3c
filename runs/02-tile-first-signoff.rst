First sign-off of the routed tile
=================================

Runs 02 and 03 carry ``egt_tile`` from its placed database through the clock
tree, routing, the ECO round and the final database to a GDS, the final netlist
and the views for the top. Run 02 starts from the placement of run 00 and went
through one whole sign-off run. Run 03 starts from the placement of run 01,
which is what the flow now builds, and was checked again with ``--only`` in
three parts. Every layout, logic and timing check passes on both. On run 02 the
testbench then failed on the RTL, so the checks that need its workload could not
run. With the bench of commit d0acf0b they all pass on run 03 too, which leaves
only the record of its figures open.

Stages
------

The stages after placement load SS and FF side by side (``define_corners``, one
``read_liberty -corner`` for each library), so that setup is repaired at the slow
corner and hold at the fast one in the same session.

- ``cts``: one tree from ``clk`` in the middle of the south edge, built from SLVT
  buffers with ``-max_skew 25``, ``-max_slew 50`` and 24 sinks a leaf. Clock
  wires are estimated on M5. After the tree the constraints are read again with
  ``clock_tree_built`` set, so the port budgets count from the mean arrival. Then
  ``repair_timing -setup`` (10 ps margin), ``repair_timing -hold`` (10 ps) and
  legalization.
- ``route``: global routing on M2 to M6 with a quarter of each layer's tracks
  kept free, setup and hold repair on the global routes (5 and 8 ps margins),
  antenna repair, decaps and fillers of all three threshold voltages in every
  row, then detailed routing.
- ``eco``: timing on extracted wires at both corners and the router's markers.
  Where setup or hold misses, or a marker is left, one round repairs on the
  extracted slack and routes only the touched nets again.
- ``final``: database, DEF and netlist, then reports on extracted wires. The
  stage fails where the router left a marker or a clock input is slower than
  60 ps at the worst corner. Both failures were seen once, on a report with a
  planted marker and with the limit set to 30 ps.
- GDS: the DEF streamed by KLayout with the kit's layer map, pins on datatype
  251 and labels on 2, cells merged from the kit's GDS as instances.
- Views: LEF and one Liberty file for each of SS, TT and FF, each in a session
  with that corner alone, on extracted wires and without the input drivers.

Cause and fix
-------------

The first route stage stopped at its constraints. A session with both corners
reports at its first timing update that four arcs of the fast RVT library
(``XNOR2x1``, ``XNOR2x2``, ``XOR2x1``, ``XOR2x2``, A to Y) are missing from the
slow one (STA-1122). Once the clock tree is built, the constraints themselves
cause that update, since the port budgets measure the tree, so the warning
landed inside the check that stops a stage on any constraint warning. The
stages behind the tree now run one timing update before they read the
constraints.

The fill stage then stopped on rows of LVT and SLVT cells (DPL-0050, no fillers
for LVTN). A row keeps the implant of its cells, so the fill list holds the
decaps and fillers of all three threshold voltages.

On the placement of run 01 the routed tile missed hold by 1.6 ps at FF on
extracted wires, with 0 markers. The ECO round added 353 hold buffers and routed
them with no marker, and the final hold at FF is +10.2 ps by the flow and +10.1
ps by sign-off. Run 02 needed no round (+5.6 ps).

Report lines
------------

Run 02, whole run::

  PASS  design       14 of 14 items passed, 44 s
  FAIL  bench        4 of 11 items passed, 729 s
          fail run/test=workload: BENCH FAIL, after: ERROR cycle 4615: tile 7 cluster of cycle 4599:
          tag f8389bf00103c080, expected 78389bf005038080
  OPEN  gatesim      0 of 16 items passed, 863 s
  OPEN  power        0 of 1 items passed, 545 s
  FAIL  slack        75 of 76 items passed, 808 s
          fail pending/*: nothing fails under the pending row egt_tile:slack: remove the row
  figures: ... setup_slack_ns=0.038759 hold_slack_ns=0.007392 timed_endpoints=50800
  SIGNOFF FAIL egt_tile (not signed off): 3 passed; failed: bench, coverage, mutants, equiv, rtl, ...

Every layout, logic and timing check failed only on its pending row, under
which nothing failed any more. Those rows are removed. Run 03::

  PASS  slack        75 of 75 items passed, 426 s
  PASS  clocks       25 of 25 items passed, 728 s
  PASS  drc          3 of 3 items passed, 650 s
          note: 13423 markers lie in 13 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL egt_tile (not signed off): 18 passed; not applicable: frozen, antenna; ...

Run 03 with the new bench, ``--only design,bench,gatesim,power,ir,rtl`` and then
``--only coverage,mutants``::

  figures: bench_hits_per_cycle=8 bench_tags_per_cycle=4 bench_latency_cycles=15 power_mw=2.8993
  FAIL  ir           2 of 3 items passed, 432 s
          fail pending/*: nothing fails under the pending row egt_tile:ir: remove the row
  FAIL  mutants      2 of 3 items passed, 159 s
          fail pending/*: nothing fails under the pending row egt_tile:mutants: remove the row
          note: survivor 19 (all): rtl/egt_tile_merge.sv:39: u_merge.pad_above[8] stuck at 0

The static drop is 0.27% (1.9 mV) against the tile's share of 0.6%, at 2.90 mW
on the workload at TT.

.. list-table:: Tile before and after the back end (setup at SS, hold at FF)
   :header-rows: 1

   * - figure
     - run 01 placed
     - run 02 sign-off
     - run 03 sign-off
   * - setup WNS (ps)
     - +29.0 (estimate)
     - +38.8
     - +29.8
   * - hold WNS (ps)
     - +16.0 (SS, ideal clock)
     - +7.4
     - +10.1
   * - clock latency at SS (ps)
     - ideal
     - 170.4
     - 159.7
   * - clock skew (ps)
     - ideal
     - 30.8
     - 22.8
   * - clock slew at TT (ps)
     - ideal
     - 34.1
     - 31.8
   * - port register skew (ps)
     - ideal
     - 14.0
     - 13.9
   * - cell area (um2)
     - 4,247.2
     - 4,417.4
     - 4,441.2
   * - utilization (%)
     - 59.8
     - 62.6
     - 62.9
   * - router and DRC markers
     - none
     - 0 and 0
     - 0 and 0

Open and unchecked
------------------

- runs/signoff.csv has no row for the tile, so the check record stays open.
  Run 03 was judged in parts with ``--only``, and its figures are recorded by
  the next whole run.
- Four mutants survive (one of 30 over all modules, three of 20 in control
  logic), within the bars.
- Utilization is 62.9% after the tree and hold buffers, against the 58% that the
  floorplan plans for.
- Hold at FF has 10 ps in the tile. Flat timing across the hierarchy, which the
  top needs, was not run.
- The hold repair sees the four FF arcs above as missing, which sign-off, with
  one corner a session, does not.
