Release 1.4: metal-only ECO for STATUS.FLUSH_ACTIVE and IDCODE version 2
=========================================================================

Release 1.4 makes the first metal-only fix on release 1.3's routed top, with
the spare gates that release 1.3 placed (implementation document, Metal-only
ECO of release 1.4). Run 29 covers the ECO stage's builds and the sign-off
runs with ``--only`` that judged them, run 30 the whole sign-off of
``egt_top_eco2`` with ``--record``, and run 31 the release run from a fresh
clone. The tile and release 1.3's top were rebuilt byte-equal to run 27 at
every step.

Changed cones
-------------

``scripts/eco2_patch.py`` compared the next state of the 251 registers of the
AXI slave, the TAP and the flush unit in release 1.3's final netlist with the
patched RTL's synthesis, over 8,192 random patterns. Three differ:

.. code-block:: text

   registers compared: 251; next state differs: u_axi.rdata_q[2] u_tap.dr_q[28] u_tap.dr_q[29]
   net register_decode: _11302_ (driven by AND2x2_ASAP7_75t_R, 2 sinks; 1 nets match)
   net axi_reset_released: _11191_ (driven by AO22x1_ASAP7_75t_R, 1 sinks; 7 nets match)
   net none_pending_low: _18162_ (driven by AND4x1_ASAP7_75t_R, 2 sinks; 1 nets match)
   net none_pending_high: _18161_ (driven by AND4x1_ASAP7_75t_R, 2 sinks; 1 nets match)
   net capture_dr: _18144_ (driven by AND2x6_ASAP7_75t_R, 20 sinks; 1 nets match)
   net idcode_selected: _18328_ (driven by AND4x1_ASAP7_75t_R, 1 sinks; 2 nets match)
   join OR:u_axi.rdata_q[2]: _21764_/C on _11308_
   with the spare gates: 251 registers compared with the patched netlist over three pattern sets, next state differs: none

The flush unit's count logic already forms "no flag pending" for flags 0 to 3
and 4 to 7, so one ``NAND2`` gives FLUSH_ACTIVE. The AXI slave has a net for a
register read in the DECODE state, but none that holds the synchronized AXI
reset as well, so the STATUS select takes one more ``NAND2``. The IDCODE change
needs Capture-DR AND IDCODE, taken from two nets of the TAP's decode.

Trials
------

.. list-table:: ECO stage builds of run 29 (flow's own figures, extracted, SS setup and FF hold)
   :header-rows: 1

   * - build
     - ``rdata_q[2]`` path, setup / hold
     - top, setup / hold, slew or load misses
     - what followed
   * - release 1.3's top
     - +189.0 / +54.0 ps at the D pin
     - +27.2 / +9.4 ps, 0
     - 
   * - 11 gates, each at the spare nearest the mean of its nets' drivers; new
       term behind the D pin's hold cell
     - -122.3 / +99.6 ps
     - -122.3 / +9.4 ps, 0
     - the hold cell ``HB1xp67`` drove 11 fF to an ``AOI22`` 24 um away (134 ps,
       253 ps of slew)
   * - gates on a register's input path placed beside the register
     - -21.8 / +105.4 ps
     - -21.8 / +9.4 ps, 1
     - the D pin's path from the table-read handshake has only 189 ps for two
       more gates and their wires
   * - new term at the single-literal input of the AO221 that forms the next
       state; the random check then failed on a third pattern set
     - -
     - -
     - the STATUS select lacked the AXI slave's synchronous reset; no released
       net held it with the decode, so a ``NAND2`` takes it in
   * - the same, with the reset
     - +57.2 / +116.2 ps at the AO221's C input
     - +27.2 / +9.4 ps, 1
     - the STATUS select's ``NOR2x1`` drove about 160 um to the ``AOI22``:
       380 ps of slew against 320 ps
   * - a spare ``BUFx24`` as repeater halfway (kept)
     - +61.2 / +116.2 ps
     - +27.2 / +9.4 ps, 0
     - 

Earlier, the first connection stopped at ODB-0372: the groups' tie nets are
dont_touch as well as the spares, so the stage releases both around each
change. The third trial shows what random patterns can miss: the first two
pattern sets never met a STATUS read with the AXI reset asserted and a flush
pending. Sign-off's equivalence check is the proof, and the patch script keeps
three pattern sets.

The IDCODE bits run on ``tck`` (40 ns), with 19.5 ns of setup slack and
+54.9 and +53.1 ps of hold at FF after the ECO (+33.8 and +33.2 ps before).

Used spares
-----------

Twelve spare gates in four groups, ``runs/reports/egt_top_eco2_used_spares.txt``
(written by ``flow/eco2.tcl``): five ``NAND2x1``, one ``NOR2x1``, two
``AOI22x1``, three ``INVx1`` and one ``BUFx24``. Each was the nearest free cell of
its kind: ``spare_c02r2`` stands by the AXI slave's decode, ``spare_c04r2`` by
the flush unit's count logic, ``spare_c05r0`` 24 um from ``rdata_q[2]``'s
AO221 (the nearest group) and ``spare_c04r1`` by the TAP's data register, and
its ``BUFx24`` was the buffer nearest the middle of the STATUS select's wire.
The stage routed 27 nets again; sign-off counts 33 rerouted nets
(``nets_rerouted``), since the router also rerouted neighbours. No flip-flop,
latch or delay cell was used, so the chains are release 1.3's.

Sign-off of the ECO
-------------------

Run 30 signed off ``egt_top_eco2`` with ``--record`` at commit 484a88c:
SIGNOFF PASS, 30 checks. Its frozen check against release 1.3's rebuilt top
found no change of base layers, ports, pins, pin order, outline, placement or
clock tree, and no ``except`` was needed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  goals        14 of 14 items passed, 0 s
   frozen figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33
   figures: power_mw=121.95 setup_slack_ns=0.029287 hold_slack_ns=0.009191 cell_area_um2=6036.8
   SIGNOFF PASS egt_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Release 1.3's top (run 26) and the ECO top (run 30)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, every mode; hold at FF, sign-off
     - +29.3 ps; +9.2 ps
     - +29.3 ps; +9.2 ps
   * - block power on the workload
     - 121.95 mW
     - 121.95 mW
   * - flat setup at SS and hold at FF, every mode
     - +29.6 ps and +9.2 ps
     - +29.6 ps and +9.2 ps
   * - flat ``core_clk`` skew SS / FF; latest arrival
     - 60.2 / 44.6 ps; 402.4 ps
     - 60.1 / 44.6 ps; 402.3 ps
   * - hold cells at the top
     - 4,025
     - 4,025 (none added by the ECO)
   * - SLVT share, top and block
     - 8.2% and 14.8%
     - 8.2% and 14.8%
   * - chains
     - 36 of 1,403 to 1,406, 117 lockups
     - the same chains (scan check with ``--metal-only``)

The ECO's paths are far from the top's worst ones, so every sign-off figure
but the rerouted wire length (708,643 um) is release 1.3's. The own checks of
the ECO (``make own-checks-eco2`` on run 30's netlists) passed: flat timing
as above, spare reach 21.6 um with 12 cells used in 4 of the 59 groups, scan
shift of 2,358 bits through the ECO's hand-off package with none wrong, the
four-state check after each reset on the patched RTL and on the ECO netlist,
and BIST through the TAP in 5,042 TAP cycles with the IDCODE read of
``0x2E670001`` (the run with a stuck SRAM cell flags bit 10). The hand-off
package of release 1.4 holds 31 files, release 1.3's tile files byte-equal to
release 1.3's package and the integration notes; its gathering failed when
asked for another IDCODE.

Bench
-----

Sign-off's bench, coverage and mutants on the patched copy (run 30): 8.0 hits
and 4.0 tags per cycle, latency 19 cycles, one lane off 7.0 hits; 98.16% of
lines (588 of 599) and 97.60% of branches; mutants 29 of 30 and 19 of 20, the
survivors the two that ``tb/mutants.rst`` argues for release 1.3. The combined
run ``test=change,lane_flush,flush_status`` checked 57 STATUS reads against
FLUSH_ACTIVE, 19 of them at 1. The gate-level runs of the ECO netlist passed.
The new cases failed on release 1.3's RTL (40 errors, among them the IDCODE
``1e670001`` after ``trst_n`` and every read that expects 1), and on two RTL
mutants of the bit (cleared two edges late and not by a core reset; bits 1
and 2 swapped). The model's 67 tests pass, 10 of them new.

Sign-off's random draw of mutants did not reach the lines that the patch
changes, so eight mutants of them were run by hand on the patched bench
(``tb/mutants.rst`` in the patch, section Release 1.4 flush status). Six were
caught at once. ``flush_active = |pending_q[7:1]`` survived, because every
STATUS read during a flush met a pending flag of lanes 1 to 7; a read at
``E+3`` of the restart case, while lane 0 flushes alone, now catches it, and the
bench passes with it (58 STATUS reads, 20 at 1). ``flush_active =
|(pending_q | disable_now)`` differs only between ``E-1`` and ``E``, which no
STATUS read samples, and is argued equivalent there. Seven more prepared
mutants of the same lines were not run.

Release run
-----------

Run 31 made release 1.4 by one command from a fresh clone of commit 5e2fb8d
with an empty ``build/``: ``make signoff SIGNOFF_OPTIONS=--release``, exit 0
in 4,319 s (71 min 59 s). It rebuilt the tile and release 1.3's top with
final DEFs and GDS byte-equal to run 27 (release 1.3), and the ECO top with
final DEF, GDS, netlist and table of used spares byte-equal to run 30's. It
gave SIGNOFF PASS egt_tile (27 checks), egt_top (29 checks) and egt_top_eco2
(30 checks, record check matching run 30's figures), each with ``--release``;
the clone had no lock folder beside it, so the lock check was not applicable
there, and ``signoff lock`` passes in the checkout. It gathered release 1.3's
package (30 files) and release 1.4's (31 files), shifted all 36 chains through
both, passed the own checks of both tops and the spare tests of both levels
and of the ECO. CI from a fresh clone of the same commit with an empty
``HOME``: 17 passed, 0 failed, 850 s. Excerpts: ``runs/reports/release-1.4_egt_top_eco2_signoff.txt``
and ``runs/reports/release-1.4_own_checks_eco2.txt``.

Not done or open
----------------

- The ECO stage was judged on one layout, release 1.3's, which is the only one
  it applies to.
- The incremental route reports no gcell overflow figure for the ECO.
- No spare flip-flop, latch or delay cell was used, so the rules for them
  (review rows B4 and B5) are still not exercised.
- The random check of the plan missed the reset term with its first two
  pattern sets; sign-off's equivalence check is the proof.
