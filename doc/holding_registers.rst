Holding registers at full load
==============================

A holding register keeps its output through sign-off's power window at 888 ps
(the workload's 3,000 cycles at full rate, 4,325 to 6,988 ns, typical corner)
while its clock pin still draws internal power. The figures below come from
sign-off's per-instance power on revision C's layouts (run 42's ``egt_top_1125``, 148.02 mW,
and ``egt_tile_1125``, 9.80 mW) and from ``scripts/holding_registers.py``, which groups
the flip-flops by RTL register, finds the nearest clock gate of each by
tracing its clock pin through the tree, and puts the same flip-flops'
switching over the whole workload run beside the window. A register that never
switches over the whole run was never written to another value in the workload
(BIST state, for example). One that switches over the whole run but not in the
window is loaded during the table load and holds during traffic. ``make
power-holding`` writes the script's tables of both levels, which are kept as
``runs/reports/holding_egt_top_1125.txt`` and
``runs/reports/holding_egt_tile_1125.txt``, and runs its tests on spoilt
copies (``tests/power/holding.sh``).

A new gate is an instance of the ``clock_gate`` wrapper (``rtl/clock_gate.sv``,
ports ``clk``, ``enable``, ``test_enable`` and ``gated_clk``) with ``scan_en`` on
``test_enable``, as for every gate in the design. Scan shift therefore loads
the register, and capture loads it under its functional enable, whose terms
are all scanned registers or ports. Each enable below includes ``!rst_n`` where
the block has a synchronous reset, so the reset opens the gate as the
specification's section Test requires (``lane_enable_q`` through the AXI
reset, ``done_q`` through the core reset). TAP registers stay
ungated, because some load on the falling edge of ``tck``. ``egt_axi_slave``,
``egt_bist``, ``egt_lane_flush``, ``egt_load_control``, ``egt_sram_lane`` and
``egt_sram_table`` need a ``scan_en`` port for their gates.

A gate's own power is taken from the gates in the same run.
``u_table.u_result_gate`` (ICGx5), closed through the window, draws 0.38 uW.
The tag-entry gates, which open one cycle in 21, draw 0.83 uW of internal
power, and gates that open for every hit or cluster draw 3.5 to 8.1 uW. The
estimates count 0.4 uW for a closed gate on ``core_clk`` and 0.2 uW on
``axi_clk``, which has half the edges. No gate exists on ``axi_clk`` to measure.
A saving is the window's internal power of the gated flip-flops minus their
gates.

Top
---

Registers are relative to ``egt_top`` and files to ``rtl/``. The flip-flop
count gives the holding bits and, in parentheses, the register's width over all
copies. A dash in the saving column means that no gate is proposed.

.. list-table:: Holding registers of ``egt_top`` at 888 ps and full load
   :header-rows: 1
   :widths: 24 8 7 8 25 18 10

   * - register
     - flops
     - uW
     - whole run
     - why it holds
     - load in the RTL
     - gate
   * - ``g_column[*].u_cluster.g_out[*].data_q``
     - 234 (576)
     - 168.5
     - 32 switch
     - Bits 0 to 15 are the cuts that each cluster carries from its accepting
       edge, as the interface requires. Bits 34 to 39, 44 to 47 and 68 to 71
       are pad-window and region bits that the workload never sets.
     - behind ``u_out_gate`` (``lookup_valid_q[tile]``),
       ``egt_cluster_port.sv:191``
     - no, already gated and open for every cluster
   * - ``g_column[*].u_cluster.g_port[*].data_q``
     - 160 (320)
     - 114.0
     - 32 switch
     - Cuts (bits 0 to 15) and region bits 36 to 39.
     - behind ``u_port_gate`` (``accept[tile]``), ``egt_cluster_port.sv:118``
     - no, as above
   * - ``g_lane[*].u_lane.u_sram.mismatch_q``, ``fail_q``
     - 72 (72)
     - 99.9
     - constant
     - BIST compare and fail flag. Outside BIST ``bist_check`` forces the
       compare to 0.
     - ``mismatch_q`` every cycle without enable, ``egt_sram_lane.sv:63``;
       ``fail_q`` reset by ``rst_n`` and ``bist_clear``, set by
       ``|mismatch_q``, ``egt_sram_lane.sv:69``
     - yes, 8 gates, 96.7 uW
   * - ``g_column[*].u_tag.out_word_q``
     - 41 (220)
     - 60.5
     - constant
     - Count bits 3 to 5, seed-pad bits 12 to 15 and region bits 48 to 51 of
       the result, constant in the workload.
     - behind ``u_out_gate`` (``out_load``), ``egt_tag_stream.sv:131``
     - no, already gated
   * - ``g_column[*].u_tag.g_entry[*].word_q``
     - 905 (4,620)
     - 60.0
     - 5 switch
     - The same fields and bit 2.
     - behind ``u_entry_gate`` (``push`` at the write pointer),
       ``egt_tag_stream.sv:97``
     - no, already gated, open one cycle in 21
   * - ``g_lane[*].u_lane.port_data_q``
     - 24 (288)
     - 36.2
     - constant
     - Pad ID bits 33 to 35, since the workload's pads stay below 128.
     - behind ``u_port_gate`` (``hit_valid``), ``egt_lane.sv:87``
     - no, open for every hit
   * - ``g_lane[*].u_lane.out_data_q``
     - 24 (288)
     - 35.6
     - constant
     - Pad ID bits 33 to 35.
     - behind ``u_out_gate`` (``read_valid_q``), ``egt_lane.sv:193``
     - no, open for every hit
   * - ``g_lane[*].u_lane.read_pad_q``
     - 24 (80)
     - 34.7
     - constant
     - Pad bits 7 to 9.
     - behind ``u_read_gate`` (``port_valid_q``), ``egt_lane.sv:115``
     - no, open for every hit
   * - ``g_column[*].u_cluster.u_sram.mismatch_q``, ``fail_q``
     - 20 (20)
     - 31.5
     - constant
     - BIST compare and fail flag of the cluster tables.
     - ``egt_sram_table.sv:63`` and ``:69``, as the lane collars
     - yes, 4 gates, 29.9 uW
   * - ``g_column[*].u_tag.count_q``
     - 20 (20)
     - 28.0
     - constant
     - The FIFO never fills, because every word goes straight to the output
       register while the bench holds ``tag_ready`` high.
     - every cycle, in one block with the pointers,
       ``egt_tag_stream.sv:69``
     - yes, in a block of its own, 4 gates, 26.4 uW
   * - ``u_axi.write_address_q``, ``write_data_q``, ``write_strobes_q``
     - 49 (49)
     - 35.5
     - 45 switch
     - AXI write registers, written during the table load only.
     - enable ``write_accept``, ``egt_axi_slave.sv:138``
     - yes, 1 gate, 35.3 uW
   * - ``u_axi.staging_q``, ``match_cut_q``, ``final_cut_q``,
       ``lane_enable_q``, ``control_load_q``
     - 57 (57)
     - 39.2
     - 45 switch
     - Configuration and calibration staging, written during the table load.
     - write-channel block, in ``ACCESS_DECODE`` and on the AXI reset,
       ``egt_axi_slave.sv:148``
     - yes, 1 gate with the next row, 43.1 uW
   * - ``u_axi.write_state_q``, ``write_request_q``, ``bvalid_q``, ``bresp_q``
     - 6 (6)
     - 4.1
     - 4 switch
     - Write channel idle.
     - ``egt_axi_slave.sv:148``
     - yes, with the row above
   * - ``u_table.table_read_q``, ``table_write_q``, ``state_q``
     - 26 (26)
     - 36.2
     - 13 switch
     - Table strobes and state, idle outside the table load.
     - every cycle, ``egt_table_access.sv:77``
     - yes, 1 gate with the next row, 41.3 uW
   * - ``u_table.write_ack_q``, ``write_error_q``, ``read_ack_q``,
       ``read_error_q``
     - 4 (4)
     - 5.5
     - 1 switch
     - Acknowledges, low without requests.
     - ``egt_table_access.sv:102``
     - yes, with the row above
   * - ``g_lane[*].u_lane.port_valid_q``, ``read_valid_q``, ``out_valid_q``
     - 24 (24)
     - 36.8
     - 24 switch
     - Valid pipeline held at 1 by a hit in every cycle.
     - every cycle, ``egt_lane.sv:72``, ``:100`` and ``:178``
     - no, it loads every cycle. A gate needs a change detector per bit, with
       ``hit_valid`` (425 ps input delay) in its enable, for under 1 uW a flop.
   * - ``u_flush.enable_q``, ``pending_q``, ``count_q``
     - 21 (21)
     - 32.8
     - 8 switch
     - Lane-enable copy and flush state. No lane is disabled in traffic.
     - every cycle, ``egt_lane_flush.sv:31``
     - yes, 1 gate, 32.4 uW
   * - ``u_axi.rdata_q``, ``read_state_q``, ``read_request_q``, ``rvalid_q``,
       ``rresp_q``
     - 38 (38)
     - 26.9
     - 4 switch
     - Read channel idle in traffic.
     - read-channel block, ``egt_axi_slave.sv:244``
     - yes, 1 gate, 26.7 uW
   * - ``g_column[*].u_cluster.credits_q``
     - 16 (32)
     - 22.5
     - 16 switch
     - Bits 2 and 3 of counters that move by one with each take and return and
       stay in one band at full load.
     - every cycle, ``egt_cluster_port.sv:92``
     - no, the low bits move in traffic
   * - ``u_bist.address_q``, ``element_q``, ``second_q``, ``busy_q``
     - 13 (13)
     - 17.8
     - constant
     - BIST idle. The workload runs no BIST.
     - under ``busy_q``, ``egt_bist.sv:74``; ``busy_q`` at ``:64``
     - yes, one gate for the sequencer, 47.9 uW
   * - ``u_bist.addr_q``, ``data_q``, ``expect_q``
     - 10 (10)
     - 15.3
     - 1 switch
     - Copies of the address and element for the collars.
     - every cycle, ``egt_bist.sv:110``
     - yes, in the sequencer's gate
   * - ``u_bist.run_q``, ``read_q``, ``write_q``, ``check_q``, ``clear_q``,
       ``drain_q``, ``mode_q``, ``done_q``
     - 10 (10)
     - 15.2
     - constant
     - BIST idle.
     - ``egt_bist.sv:47``, ``:95``, ``:117``, ``:125`` and ``:135``
     - yes, in the sequencer's gate
   * - ``g_tile[*].tile_rst_n_q``
     - 8 (8)
     - 11.9
     - 8 switch
     - The tiles' registered reset, held high.
     - every cycle, ``egt_top.sv:251``
     - no, it loads every cycle, as the valid pipeline
   * - ``u_axi.read_address_q``
     - 16 (16)
     - 11.3
     - 1 switch
     - AXI read address.
     - enable ``read_accept``, ``egt_axi_slave.sv:227``
     - yes, 1 gate, 11.1 uW
   * - ``u_load.stop_q``, ``table_mode_q``
     - 2 (2)
     - 3.4
     - 2 switch
     - Stop and table mode, low in traffic.
     - every cycle, ``egt_load_control.sv:32``
     - yes, 1 gate with the next row, 8.1 uW
   * - ``u_load.armed_q``, ``bist_run_q``, ``started_q``
     - 3 (3)
     - 5.1
     - 1 switch
     - BIST handover, armed and waiting.
     - every cycle, ``egt_load_control.sv:44``
     - yes, with the row above
   * - ``u_table.read_result_q``
     - 64 (64)
     - 6.4
     - constant
     - Already behind ``u_result_gate`` (``state_q == CAPTURE``), closed in
       traffic. The power comes from the SRAM read data on the D pins.
     - ``egt_table_access.sv:160``
     - no, already gated
   * - ``g_column[*].u_tag.out_valid_q``
     - 4 (4)
     - 5.5
     - 4 switch
     - Output valid held at 1.
     - enable ``out_free``, ``egt_tag_stream.sv:116``
     - no, as the valid pipeline
   * - ``u_axi.write_ready_q``, ``read_ready_q``
     - 2 (2)
     - 1.4
     - 2 switch
     - Ready low without requests.
     - every cycle, ``egt_axi_slave.sv:128`` and ``:217``
     - no, 0.7 uW each on the handshake path
   * - ``u_core_reset``, ``u_axi_reset``, ``u_core_reset_axi`` stages
     - 6 (6)
     - 5.8
     - 6 switch
     - Reset synchronizers.
     - ``reset_sync.sv:12``
     - no, a synchronizer must see every edge
   * - ``u_test_mode_core``, ``u_test_mode_axi``, ``u_bist_run_sync`` stages
     - 6 (6)
     - 7.9
     - constant
     - Test-mode and BIST-run synchronizers.
     - ``sync_2ff.sv:52``
     - no, as above
   * - ``u_table.table_addr_q``, ``table_wdata_q``, ``target_q``
     - 76 (76)
     - 0.0
     - 73 switch
     - Behind ``u_issue_gate``, closed in traffic.
     - ``egt_table_access.sv:138``
     - no, already gated
   * - ``u_tap``, all registers
     - 62 (62)
     - 1.9
     - constant
     - TAP idle on ``tck``.
     - ``egt_tap.sv:74`` to ``:160``
     - no, TAP registers stay ungated
   * - spare flip-flops
     - 61 (61)
     - 0.0
     - constant
     - Clock pins tied.
     - none
     - no

Of the lanes' and cluster ports' 591.6 uW, only the collars' BIST compare
(131.4 uW) can take a gate. The rest sits on data registers whose own gates
open for every hit or cluster (389.0 uW) and on valid, reset and credit
registers that load every cycle (71.2 uW). Note that
``g_tile[*].tile_rst_n_q`` counts in the cluster ports because the breakdown
joins a cell without a unit to the nearest unit that it serves.

Gates at the top
~~~~~~~~~~~~~~~~

Each enable is true in every cycle in which some register of its blocks can
change, so the gated blocks load the same values as today. The exception is
the BIST sequencer. After a run stopped in mid-march, ``addr_q``, ``data_q``
and ``expect_q`` keep the last step's values instead of following the
address, and the collars read them only under ``bist_mode`` and
``bist_check``. ``count_q`` leaves the pointers' block, whose registers move
with every word.

.. list-table:: Gate candidates at the top, largest saving first
   :header-rows: 1
   :widths: 18 7 33 24 6 6 6

   * - candidate
     - flops
     - enable
     - always blocks
     - gates
     - uW
     - saving (uW)
   * - lane collar compare
     - 72
     - ``!rst_n || bist_clear || bist_check || |mismatch_q``
     - ``egt_sram_lane.sv:63``, ``:69``
     - 8
     - 99.9
     - 96.7
   * - BIST sequencer
     - 33
     - ``!rst_n || run || run_q || mode_q || check_q``
     - ``egt_bist.sv:47``, ``:64``, ``:74``, ``:95``, ``:110``, ``:117``,
       ``:125``, ``:135``
     - 1
     - 48.3
     - 47.9
   * - AXI write channel and configuration
     - 63
     - ``!rst_n || write_accept || write_state_q != ACCESS_IDLE``
     - ``egt_axi_slave.sv:148``
     - 1
     - 43.3
     - 43.1
   * - table access control
     - 30
     - ``!rst_n || write_request || read_request || write_ack_q ||
       read_ack_q || state_q != IDLE``
     - ``egt_table_access.sv:77``, ``:102``
     - 1
     - 41.7
     - 41.3
   * - AXI write address and data
     - 49
     - ``write_accept``
     - ``egt_axi_slave.sv:138``
     - 1
     - 35.5
     - 35.3
   * - lane flush
     - 21
     - ``!rst_n || lane_enable != enable_q || |pending_q``
     - ``egt_lane_flush.sv:31``
     - 1
     - 32.8
     - 32.4
   * - cluster-table collar compare
     - 20
     - as the lane collars
     - ``egt_sram_table.sv:63``, ``:69``
     - 4
     - 31.5
     - 29.9
   * - AXI read channel
     - 38
     - ``!rst_n || read_accept || read_state_q != ACCESS_IDLE``
     - ``egt_axi_slave.sv:244``
     - 1
     - 26.9
     - 26.7
   * - tag FIFO fill count
     - 20
     - ``!rst_n || push != pop``
     - ``egt_tag_stream.sv:69``
     - 4
     - 28.0
     - 26.4
   * - AXI read address
     - 16
     - ``read_accept``
     - ``egt_axi_slave.sv:227``
     - 1
     - 11.3
     - 11.1
   * - load control
     - 5
     - ``!rst_n || stop || stop_q || bist_request || !armed_q ||
       bist_run_q || started_q``
     - ``egt_load_control.sv:32``, ``:44``
     - 1
     - 8.5
     - 8.1
   * - total
     - 367
     -
     -
     - 24
     - 407.7
     - 398.9

The fill count's enable takes ``tag_ready`` through ``out_free``, which the
stream otherwise keeps off its gates, so that path needs a timing check at
375 ps of output delay. The flush and table-access enables take registers of
``axi_clk``, as their present logic does.

Tile
----

Every data register of the tile is an ``egt_tile_register``, whose gate
(``egt_tile_register.sv:13``) opens with every hit or cluster at full load
(design review row P3). The holding flip-flops are single bits of those
registers, nearly all constant over the whole run as well, so none can take a
gate of its own. Registers are relative to ``egt_tile``.

.. list-table:: Holding registers of ``egt_tile`` at 888 ps and full load
   :header-rows: 1
   :widths: 24 9 7 8 28 24

   * - register
     - flops
     - uW
     - whole run
     - gate enable (instance)
     - why it holds
   * - ``u_merge.u_mask.q``
     - 30 (122)
     - 68.2
     - constant
     - ``mask_enable`` (``egt_tile_merge.sv:71``)
     - bits that the workload never changes
   * - ``u_merge.u_sums.q``
     - 22 (170)
     - 29.9
     - constant
     - ``sums_enable`` (``egt_tile_merge.sv:120``)
     - high bits of sums
   * - ``u_divide.u_stage_8.q``
     - 20 (98)
     - 27.5
     - constant
     - ``stage_enable[0]`` (``egt_tile_divide.sv:77``)
     - bits that the workload never changes
   * - ``u_seed.u_middle.q``
     - 20 (126)
     - 27.2
     - constant
     - ``middle_enable`` (``egt_tile_seed.sv:112``)
     - bits that the workload never changes
   * - ``u_divide.u_stage_9.q``
     - 19 (98)
     - 26.0
     - constant
     - ``stage_enable[1]`` (``egt_tile_divide.sv:101``)
     - bits that the workload never changes
   * - ``u_divide.u_stage_10.q``
     - 18 (98)
     - 24.6
     - constant
     - ``stage_enable[2]`` (``egt_tile_divide.sv:125``)
     - bits that the workload never changes
   * - ``u_weight.u_scaled.q``
     - 15 (127)
     - 20.6
     - constant
     - ``scaled_enable`` (``egt_tile_weight.sv:74``)
     - bits that the workload never changes
   * - ``u_cluster.q``
     - 29 (72)
     - 19.9
     - 4 switch
     - ``cluster_valid`` (``egt_tile.sv:84``)
     - cuts (bits 0 to 15), pad-window and region bits
   * - ``u_weight.u_total.q``
     - 14 (110)
     - 19.5
     - constant
     - ``total_enable`` (``egt_tile_weight.sv:56``)
     - bits that the workload never changes
   * - ``u_pass_2.q`` to ``u_pass_12.q``
     - 72 (204)
     - 49.6
     - 12 switch
     - ``stage_valid[1]`` to ``stage_valid[11]`` (``egt_tile.sv:167`` to
       ``:217``)
     - final cut (8 bits) and region bits 28 to 31
   * - ``u_divide.u_quotient.q``
     - 6 (27)
     - 8.2
     - constant
     - ``stage_enable[3]`` (``egt_tile_divide.sv:153``)
     - count and seed-pad high bits
   * - ``u_choice.u_result.q``
     - 10 (54)
     - 6.9
     - constant
     - ``result_enable`` (``egt_tile_choice.sv:75``)
     - count, seed-pad and region high bits
   * - ``u_seed.u_seed.q``
     - 3 (77)
     - 4.2
     - constant
     - ``root_enable`` (``egt_tile_seed.sv:146``)
     - bits that the workload never changes
   * - ``u_hit.q``
     - 3 (36)
     - 4.1
     - constant
     - ``hit_valid`` (``egt_tile.sv:74``)
     - pad ID bits 33 to 35
   * - ``u_window.g_entry[*].u_entry.q``
     - 135 (2,790)
     - 4.1
     - constant
     - ``write_select[k]`` (``egt_tile_window.sv:63``)
     - pad bits 59 to 61 of each entry
   * - ``u_choice.u_first_hold.q``, ``u_second_hold.q``
     - 12 (54)
     - 8.2
     - constant
     - ``first_hold_valid``, ``second_hold_valid``
       (``egt_tile_choice.sv:21``, ``:31``)
     - count and seed-pad high bits
   * - ``u_pass_14.q``
     - 4 (24)
     - 2.8
     - constant
     - ``stage_valid[13]`` (``egt_tile.sv:227``)
     - region bits 20 to 23
   * - ``hit_valid_q``
     - 1 (1)
     - 1.4
     - 1 switch
     - none, loads every cycle (``egt_tile.sv:64``)
     - held at 1 by a hit in every cycle
   * - spare flip-flops
     - 18 (18)
     - 0.0
     - constant
     - clock pins tied
     - spares

Totals
------

.. list-table:: Holding registers and gate candidates at 888 ps and full load
   :header-rows: 1

   * - level
     - holding flops
     - internal power (uW)
     - gateable flops
     - gates
     - estimated saving (uW)
   * - ``egt_top``
     - 2,108 (2,047 and 61 spares)
     - 1,017.3
     - 367
     - 24
     - 398.9
   * - ``egt_tile``
     - 451 (433 and 18 spares)
     - 352.8
     - 0
     - 0
     - 0
   * - eight tiles
     - 3,608
     - 2,822.7
     - 0
     - 0
     - 0
   * - block
     - 5,716
     - 3,840.0
     - 367
     - 24
     - 398.9

The lever therefore reaches about 0.40 mW of the block's 148.02 mW (0.27%),
below the 0.7 to 1.0 mW that the lever table in the implementation document
(section Power at full load) assumed for it. The estimate leaves out two
effects. The leaf nets switch about 0.9 uW a sink on ``core_clk`` and 0.2 uW on
``axi_clk`` (leaf buffers' switching over their fanout, wire included), and
part of that goes with the 201 and 166 gated clock pins, up to about 0.2 mW.
Tree copies of a new gate, which the tree builder adds for registers more than
60 um apart, each cost about a gate more.

Not traced or not checked
-------------------------

- The tile's merge, divider, seed and weighting bits were grouped and seen
  constant over the whole run, but not mapped to their fields bit by bit.
- The gate cost on ``axi_clk`` is scaled from a ``core_clk`` gate, since none
  exists on ``axi_clk``.
- No RTL was changed. The enables were derived by reading the RTL and were not
  simulated, checked for equivalence or timed. The open timing questions are
  ``tag_ready`` into the fill count's gate and the new gates' enable paths
  from ``axi_clk`` registers.
- Only 888 ps was traced. At 941 ps the savings scale with the clock rate.
