Placed timing at the slow corner
================================

Run 00 is the flow of commit ee4879a, which placed both levels with
``repair_design`` only. The tile missed by 1.4 ps, the top by 745 ps with a TNS
of -209 ns. Run 01 adds timing repair to placement and closes both levels with
positive slack. Both runs time the flow constraints at SS on placement wires,
with ideal clocks and OCV, uncertainty and the SRAMs' 10% derate.

Cause
-----

The top's worst paths were long chains of small buffers that timing-driven
global placement had left behind. ``repair_design`` then added slew and length
buffers to those chains rather than replacing them. The pass-through bus from
``u_bus.west_q[61]`` to ``u_bus.east_q[61]`` crossed 24 buffers of about
70 ps each (1,622 ps against 878). The raw ``core_rst_n`` reached the gate of
``cluster_ready[3]`` through 14 buffers (564 ps against 471). Each SRAM's write
data came from one merged select gate that drove all twelve macros across the
spine, with no buffer tree (-476 ps at ``wd_in``). An experimental
``repair_timing`` on that netlist was taken back by the tool, because it ended
worse (-470 ps) than it began.

About 1,000 ``SE`` pins and the tiles' ``scan_en`` pins were timed at the core
period, as the flow constraints leave ``scan_en`` free. Sign-off holds
``scan_en`` constant in every mode but shift, where it is timed at 10 ns.

Fix
---

- Placement now has two stages after global placement. The ``legal`` stage
  removes every buffer from synthesis and global placement, buffers the ports,
  runs ``repair_design`` with 10% slew and capacitance margins and legalizes. The
  ``placed`` stage runs ``repair_timing -setup`` with a 10 ps margin and
  legalizes again. Each stage saves its database.
- The top estimates signal wires at the mean of the kit's values for M4 to M7,
  and the 5,106 nets longer than 50 um are held to M4 to M7 for the router. The tile keeps
  the kit's mean signal wire.
- The flow constraints of both levels bound paths from ``scan_en`` by the shift
  period less its 40% input budget (6,000 ps), through ``set_max_delay``. The
  proof is the shift mode's own constraints, which time the same paths at
  10 ns, while every other mode holds ``scan_en`` by case analysis. The sign-off
  modes are unchanged. ``repair_design`` builds the ``scan_en`` tree for slew
  and load.
- The write data needs no change of hierarchy. Once the buffers are planned
  anew, each column's SRAMs are driven by a buffer of their own column, with a
  fanout of 1 to 3.
- ``u_bypass_invert`` and ``u_bypass_select`` are ``dont_touch`` in synthesis
  and in every layout stage. The scan exclusions are unchanged.

No RTL was changed, and ``core_rst_n`` keeps its place on the west edge of the
spine. The bound from it to the handshake outputs is met by repeaters alone, but
their tree is not the best one. Its trunk runs along the north edge (y about
181 um), with the gate of ``cluster_ready[3]`` 5 um from its port. The gate of
``tag_valid[3]`` stands in the spine (x 394, y 109 um), so the reset crosses the
upper half of the die twice before it reaches the south port. A trunk along the
spine, with the gates placed beside their ports, would shorten that path.

.. list-table:: Placed timing at SS
   :header-rows: 1

   * - level
     - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - egt_tile
     - 00
     - -1.4
     - -1.4
     - 6.9
     - 26,693
     - 4,269.9
   * - egt_tile
     - 01
     - +29.0
     - 0
     - +16.0
     - 26,427
     - 4,247.2
   * - egt_top
     - 00
     - -744.6
     - -209,050.6
     - +3.9
     - 33,767
     - 5,197.9
   * - egt_top
     - 01
     - +60.7
     - 0
     - +17.4
     - 27,954
     - 4,820.7

In run 01 the top's worst path is the SRAM read through the walk and offset
arithmetic into ``g_lane[5].u_lane.out_data_q[25]`` (+60.7 ps). Next come
``core_rst_n`` to ``tag_valid[3]`` (+92.4 ps against the 566 ps bound) and to
``cluster_ready[3]`` (+95.3 ps against 471 ps). The bus follows at
``u_bus.east_q[17]`` (+100.2 ps), and ``wd_in`` at +143.6 ps. The tile's worst
path ends at ``u_merge.u_sums.q[129]`` (+29.0 ps). Timed on the kit's mean signal
wire, which is not on the upper layers, the top still meets (+53.8 ps), so
the margin does not depend on the M4 to M7 estimate.

Unchecked
---------

Hold is read with ideal clocks and was not repaired at placement. Whether the
router keeps the long nets on M4 to M7, and whether that many nets fit in the
spine's tracks, was not checked. The placed tile was
proved equal to its RTL, and ``signoff run --early`` passed at both levels.
``make ci`` itself was not run, because the top's placement now waits for the
routed tile. That tile's route stage stopped on Liberty warnings of the fast
corner, which the constraint check took for unmatched constraints. The check now
ignores STA-1122 and still stops on a port that matches nothing (seen on a test
constraint).
