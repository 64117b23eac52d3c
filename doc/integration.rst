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

Bring-up sequence
-----------------

1. Release ``axi_rst_n`` and ``core_rst_n``, and pulse ``trst_n``.
2. Write CONTROL.LOAD = 1 and wait for STATUS.LOAD_ACTIVE = 1.
3. Write the calibration words of all eight lanes (lower half first, then the
   upper half, which stores the word) and the 256 words of the four cluster
   tables.
4. Write MATCH_CUT and FINAL_CUT if the reset values (16 and 4) do not suit.
5. Write CONTROL.LOAD = 0. Clusters are accepted and hits taken from then on.

BIST and TAP access
-------------------

The TAP has a 4-bit instruction register and no boundary register. Its
instructions are IDCODE (0001, selected after reset), BIST (0100), SCAN_CTRL
(0101) and BYPASS (1111 and every other code).

.. list-table:: BIST through the TAP
   :header-rows: 1

   * - step
     - TAP operation
     - result
   * - select BIST
     - shift 0100 into the instruction register
     -
   * - start
     - shift a 14-bit data register value with bit 0 = 1, and pass Update-DR
     - BIST runs on all 12 SRAMs; clusters are refused and hits dropped
   * - wait
     - at least 2,564 ``core_clk`` cycles plus four ``tck`` cycles
     -
   * - read status
     - shift the 14-bit data register, keeping bit 0 = 1
     - captured value ``{done, fail, fail_by_sram[11:0]}``, bit 13 first out
       of TDO last; done = 1 and fail = 0 on a good part
   * - finish
     - shift a value with bit 0 = 0
     - the run bit falls, ready for another run; the SRAMs left the BIST port
       when done rose, and the tables must be reloaded

``fail_by_sram`` bits 0 to 7 are lane SRAMs 0 to 7 and bits 8 to 11 cluster
tables 0 to 3. BIST leaves every SRAM word at zero.

Scan
----

Scan is entered by shifting 1 into the SCAN_CTRL data register (test mode on),
which bypasses the reset synchronizers so that the reset ports drive the
functional flip-flops directly. In scan shift ``scan_en`` is 1 and the core and
AXI clocks run at 10 ns. The 36 chains run from ``scan_in[k]`` to
``scan_out[k]``. The scan-chain definitions for the tester are written by the
flow with each level's layout.

The TAP, its test-control registers, the first stages of synchronizers, both
stages of the test-mode synchronizers and the reset synchronizers are not
scanned.

Views
-----

``make`` builds, for each level, the GDS, the LEF abstract, Liberty at the SS,
TT and FF corners, the netlist, the SPEF and the constraints of each mode under
``build/``. Figures that rest on the SRAMs' typical-only Liberty are estimates.
