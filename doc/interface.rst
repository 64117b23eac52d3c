Interface
=========

This is what an integrator and a testbench see at the ports and registers of
``egt_top``. The function behind them is given in the specification. Every
handshake completes at a rising edge of its clock at which both valid and
ready are high. Times are counted in edges of ``core_clk`` unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - clock
     - budget
   * - ``hit_data``, ``hit_valid``
     - in
     - 8 x 36, 8
     - north
     - ``core_clk``
     - input 425 ps
   * - ``cluster_data``, ``cluster_valid``
     - in
     - 8 x 40, 8
     - north
     - ``core_clk``
     - input 470 ps
   * - ``cluster_ready``
     - out
     - 8
     - north
     - ``core_clk``
     - output 470 ps
   * - ``vertex_time``, ``vertex_valid``
     - in
     - 16, 1
     - north
     - ``core_clk``
     - input 470 ps
   * - ``core_clk``, ``axi_clk``
     - in
     - 1, 1
     - north, middle
     -
     -
   * - ``tag_data``, ``tag_valid``
     - out
     - 4 x 64, 4
     - south
     - ``core_clk``
     - output 375 ps
   * - ``tag_ready``
     - in
     - 4
     - south
     - ``core_clk``
     - input 375 ps
   * - ``bus_in``
     - in
     - 288
     - west
     - ``core_clk``
     - input 520 ps
   * - ``bus_out``
     - out
     - 288
     - east
     - ``core_clk``
     - output 520 ps
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - AXI4-Lite, 18-bit address, 32-bit data
     - west
     - ``axi_clk``
     - 940 ps each way
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - both
     - 1 each
     - west
     - ``tck``
     - 40% of the period
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - both
     - 36, 36, 1
     - west
     - ``core_clk``
     - 40% of the period
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - 1, 1
     - west
     - asynchronous
     - bounded delay

Lane ``i`` is ``hit_data[36*i +: 36]``, cluster stream ``i`` is
``cluster_data[40*i +: 40]`` and tag stream ``c`` is ``tag_data[64*c +: 64]``.
Every budget is counted from the mean clock arrival at the registers. Inputs
are taken as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF.
Minimum delays are 0. ``axi_clk`` must be ``core_clk`` divided by two, with
each rising edge aligned to a rising edge of ``core_clk`` at the pins.

Streams
-------

.. list-table::
   :header-rows: 1

   * - stream
     - handshake
     - accepted when
   * - hit lane ``i``
     - valid only
     - core out of reset, LOAD clear, no BIST and, in release 1.2, bit ``i`` of
       LANE_ENABLE set as held before the edge; otherwise the hit is dropped
   * - cluster stream ``i``
     - ``cluster_valid[i]`` and ``cluster_ready[i]``
     - ``cluster_ready[i]`` is high only in tile ``i``'s slot (with ``R`` the
       first core edge that sees ``core_rst_n`` high, tiles 4 to 7 at edges
       ``R+3``, ``R+5``, ... and tiles 0 to 3 at ``R+4``, ``R+6``, ...), with
       one of the tile's eleven credits free, out of reset, LOAD clear, no
       BIST (each stops clusters one edge after hits and accepts them again
       one edge after hits, as the specification gives) and, in release 1.2, no lane flush of tile ``i``
   * - vertex time
     - valid only
     - core out of reset
   * - tag stream ``c``
     - ``tag_valid[c]`` and ``tag_ready[c]``
     - ``tag_valid`` is never withdrawn until taken, except by a core reset
   * - AXI write
     - ``awvalid`` and ``wvalid`` together with ``awready`` and ``wready``
     - both ``awvalid`` and ``wvalid`` seen high, both domains out of reset, no
       write response pending; ``awready`` and ``wready`` are loaded high
       together at the first AXI edge at which both valids are seen high, so
       the handshake completes at the next AXI edge
   * - AXI read
     - ``arvalid`` and ``arready``
     - ``arvalid`` seen high, both domains out of reset, no read response
       pending; ``arready`` is loaded high at the first AXI edge at which
       ``arvalid`` is seen high, so the handshake completes at the next AXI
       edge

The tag word of a cluster accepted at edge ``c`` is presented with
``tag_valid`` at edge ``c+19`` when its stream holds no word, or only one that
leaves at ``c+19``, and later under back-pressure. A word presented at ``bus_in`` at edge
``n`` is on ``bus_out`` from edge ``n+1``.

Registers
---------

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00000
     - CONTROL
     - read/write
     - 0
     - bit 0 LOAD: hand the SRAMs to the table port
   * - 0x00004
     - STATUS
     - read
     - 0
     - bit 0 LOAD_ACTIVE (SRAMs on the table port), bit 1 BIST_ACTIVE, bit 2
       FLUSH_ACTIVE (a lane flush pending)
   * - 0x00008
     - MATCH_CUT
     - read/write
     - 16
     - bits 7:0, the match cut ``M``
   * - 0x0000C
     - FINAL_CUT
     - read/write
     - 4
     - bits 7:0, the final cut ``K``
   * - 0x00010
     - LANE_ENABLE
     - read/write
     - 0xFF
     - bits 7:0, bit ``l`` enables hit lane ``l`` (release 1.2)
   * - 0x10000 + 0x800 * l + 8 * w
     - calibration word ``w`` of lane ``l``, bits 31:0
     - read/write
     - none
     - a write is held in a staging register until the upper half is written.
       One staging register serves every lane and word, so an upper-half write
       stores the lower half last written to any calibration word
   * - 0x10004 + 0x800 * l + 8 * w
     - calibration word ``w`` of lane ``l``, bits 63:32
     - read/write
     - none
     - a write stores the whole word, with the staged lower half
   * - 0x20000 + 0x400 * c + 4 * w
     - cluster table ``c``, word ``w``
     - read/write
     - none
     - the table word

Release 1.1 answers DECERR at 0x00010, and in every release 0x00014 to
0x0FFFC answer DECERR. Reserved bits read 0 and ignore writes. Address bits
1:0 are ignored. A write to STATUS is answered OKAY and changes nothing.
Where several responses apply, DECERR comes first, then SLVERR for a byte strobe, then SLVERR for LOAD, BIST
or core reset. A lower-half calibration write answered SLVERR leaves the
staging register unchanged.

.. list-table:: Responses
   :header-rows: 1

   * - access
     - response
     - effect
   * - any register with all byte strobes high
     - OKAY
     - as the map gives
   * - write with any byte strobe low
     - SLVERR
     - none
   * - address outside the map
     - DECERR
     - none; a read returns 0
   * - table access with LOAD clear, or while BIST runs
     - SLVERR
     - SRAM untouched; a read returns 0
   * - table access with LOAD set, before LOAD_ACTIVE
     - OKAY
     - waits for the handover (edge ``h+4`` of the CONTROL write), then
       as the map gives
   * - table access cut off by a core reset
     - SLVERR
     - the SRAM word may or may not have been written; ``bvalid`` and
       ``rvalid`` are gated by ``axi_rst_n`` alone, so this response can be
       given while the core is still in reset

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a table lookup and an AXI table access
     - cannot meet: table accesses reach the SRAMs only after LOAD has stopped
       the lookups and they have drained
   * - BIST and an AXI table access
     - cannot meet: the access ends with SLVERR while BIST runs
   * - a table access and a CONTROL write that changes LOAD, handshakes at one
       AXI edge
     - the access sees LOAD as it was before the write: SLVERR beside a write
       that sets LOAD; served beside one that clears it, and the SRAMs return
       to the lookups after it
   * - BIST start while LOAD is set
     - BIST takes the SRAMs, and its run ends one edge sooner, as the
       specification gives; table accesses end with SLVERR until it is done
   * - an AXI read and write to the same table word in one cycle
     - the write is performed first, and the read returns the written data
   * - two tiles of a column at one cluster table
     - cannot meet: each tile is accepted only in its own slot
   * - two tiles of a column at one tag stream
     - cannot meet in one cycle: their results arrive on alternate cycles;
       each tile's words leave in acceptance order, the two tiles' words in the
       order their results reached the stream
   * - a cut written while clusters are in flight
     - each cluster keeps the cuts held before its accepting edge
   * - a vertex time with clusters in flight
     - a cluster uses the latest vertex time accepted at or before its
       accepting edge, including one accepted at that same edge
   * - a hit and a cluster on one lane at the same edge
     - the hit is not in that cluster's window; the window holds hits accepted
       at earlier edges
   * - core reset during a cluster transfer
     - ``cluster_ready`` falls with the reset, so no cluster is accepted; every
       cluster in flight is lost without a tag word and every credit returns
   * - core reset during a tag transfer
     - ``tag_valid`` falls with the reset; words in the stream are lost
   * - AXI reset during an AXI transfer
     - the AXI handshake outputs fall with the reset; a write that has already
       been accepted may complete in the SRAM; its response is lost
   * - TAP reset during BIST
     - BIST stops and the SRAMs return to lookups or the table port; tables
       must be reloaded
   * - a LANE_ENABLE write and a hit on its lane at one edge
     - the hit is decided by the value that the register held before its edge,
       so the write decides the hits from its take-effect edge ``E`` on and
       earlier hits keep the old value
   * - a lane disabled while a flush is pending
     - the shared count restarts, and every pending tile ends with the new
       flush, on its edges counted from the new ``E``; a tile already in reset
       stays in reset without a break
   * - a lane enabled while a flush is pending
     - the flush completes as scheduled and the lane's hits are accepted from
       the write's ``E``; when the flush is the lane's own, its tile reset
       clears those accepted up to 18 edges after the flush's last ``E``
       (Specification, Lane enable)
   * - several lanes disabled by one write, alone or while a flush is pending
     - their tiles flush together, and end together with every tile that was
       already pending
   * - a read and a write of LANE_ENABLE
     - a read whose handshake completes at the same AXI edge as the write's,
       or earlier, returns the old value; a read whose handshake completes
       later returns the new value
   * - LANE_ENABLE read or written while LOAD is set
     - answered as a register access; hits are dropped for LOAD anyway, and a
       disable starts its flush
   * - LOAD set or cleared during a flush
     - the flush runs through LOAD unchanged; ``cluster_ready`` is low while
       either holds it
   * - LANE_ENABLE read or written while BIST runs
     - answered as a register access; BIST ignores LANE_ENABLE and tests every
       SRAM
   * - BIST during a flush
     - the flush runs unchanged, since it resets only the tile
   * - TAP reset, with no flush
     - LANE_ENABLE keeps its value
   * - TAP reset during a flush
     - the flush runs on unchanged
   * - core reset, with no flush
     - LANE_ENABLE keeps its value and the hits of a disabled lane stay
       dropped after the reset; no flush starts when it ends
   * - core reset during a flush
     - the flush ends with its pending flags and count cleared; the reset
       clears every tile, and ``cluster_ready`` follows its usual rule once the
       reset ends
   * - AXI reset, with no flush
     - LANE_ENABLE takes its reset value at the first AXI edge of the
       synchronized reset, which enables every lane and starts no flush
   * - AXI reset during a flush
     - the flush runs on to its end in the core domain, and the AXI reset does
       not change FLUSH_ACTIVE
   * - the first cycle after a core reset
     - a hit on a disabled lane is dropped and one on an enabled lane follows
       the usual rule; the first read of LANE_ENABLE returns the value kept
       through the reset, and the first read of STATUS returns FLUSH_ACTIVE = 0
   * - the first cycle after an AXI reset
     - every lane is enabled; the first read of LANE_ENABLE returns the reset
       value
   * - the first cycle after a TAP reset
     - LANE_ENABLE and a running flush are as they were before the reset
   * - a STATUS read and a LANE_ENABLE write that disables a lane
     - a read whose handshake completes at the same AXI edge as the write's,
       or earlier, returns FLUSH_ACTIVE as it was before the write; a read
       whose handshake completes at a later AXI edge returns 1 until the flush
       ends, so a read issued after the write response returns 1 unless the
       flush has ended
   * - a STATUS read at the end of a flush
     - with ``F`` the edge ``E`` of the flush's last disable, a read whose
       handshake completes at ``F+19`` returns FLUSH_ACTIVE = 1 and one at
       ``F+21`` returns 0
   * - a STATUS read and a LANE_ENABLE write that enables a lane or writes a
       bit unchanged
     - FLUSH_ACTIVE does not change, and a flush in progress ends as scheduled
   * - a STATUS read and a core reset
     - a read accepted before the reset asserts is answered OKAY; with its
       handshake at ``r``, it returns FLUSH_ACTIVE = 0 when ``core_rst_n`` fell
       between ``r`` and ``r+1``, even though ``cluster_ready`` is low for the
       reset, and the bit as before when it fell between ``r+1`` and ``r+2``;
       no read is accepted while the reset lasts, and FLUSH_ACTIVE stays 0
       after it until a disable takes effect
   * - a STATUS read during LOAD
     - the bits are independent: a flush that runs under LOAD reads 0x5 while
       LOAD_ACTIVE is 1, and 0x1 once it has ended
   * - a STATUS read while BIST runs
     - the bits are independent: with LOAD clear, a flush during BIST reads 0x6,
       and 0x2 once it has ended
   * - test mode and scan
     - the lane enable and the flush are functional only; their registers are
       in the scan chains, shift in shift mode and take their functional next
       state in capture; BIST and the TAP ignore them and do not use
       FLUSH_ACTIVE

Rows that name LANE_ENABLE or a flush apply to release 1.2 and later. The edge
``E`` at which a write takes effect, the edges of a flush and those of
FLUSH_ACTIVE are given in the specification, section Lane enable, and the
sampling edge of a STATUS read in its section Configuration and table load.
