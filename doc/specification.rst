Guernsey-EGT specification
==========================

Guernsey-EGT is the timing-layer electron-photon tagger of a Level-1 endcap
trigger ASIC. One chip serves one 45-degree sector of an endcap. It receives
eight lanes of timing-layer hits and eight streams of calorimeter cluster
candidates, corrects every hit with per-pad calibration, and decides for every
cluster whether a group of timing hits on neighbouring pads arrived at the time
expected from the vertex time and the cluster's flight time. Results leave on
four tag streams. The 288-bit track bus of the neighbouring correlator crosses
the block in two registered stages.

The block is built in ASAP7 for two speed grades, a core clock of 1.0625 GHz
(941 ps) and one of 1.125 GHz (888 ps), at the slow corner (SS, 0.63 V,
100 C). It consists of eight identical hardened tiles
(``egt_tile``) and the top (``egt_top``). The top owns the twelve SRAMs, the
calibration and table lookups, the tag merge, the pass-through bus,
configuration, reset and test logic. Tile ``i`` serves hit lane ``i`` and
cluster stream ``i``. Tiles ``c`` and ``c+4`` (``c`` = 0 to 3) form column
``c``. They share cluster table ``c`` and tag stream ``c``.

Word formats
------------

All times share one LSB. Hit times, corrected times and expected times are
12-bit values in a frame that wraps at 4096. The difference of two frame times
``a - b`` is taken modulo 4096 and read as a signed 12-bit number
(-2048 to +2047).

.. list-table:: Hit word (``hit_data``, 36 bits)
   :header-rows: 1

   * - bits
     - field
   * - 35:26
     - pad ID
   * - 25:14
     - time
   * - 13:0
     - amplitude ``A``

.. list-table:: Calibration record (16 bits, four to an SRAM word)
   :header-rows: 1

   * - bits
     - field
   * - 15:6
     - time offset ``O`` (unsigned, 0 to 1023)
   * - 5:0
     - walk coefficient ``W`` (unsigned, 0 to 63)

Pad ``p`` has its record in word ``p[9:2]`` of its lane's SRAM, at bits
``16*p[1:0] +: 16``. The corrected time of a hit is

``t = (time - O - walk) mod 4096``, with ``walk = (W * (255 - A[13:6])) >> 6``.

The walk term falls linearly from at most 251 LSB for the smallest amplitudes
to zero at full scale. The corrected hit keeps its pad ID and amplitude.

.. list-table:: Cluster word (``cluster_data``, 40 bits)
   :header-rows: 1

   * - bits
     - field
   * - 39:32
     - region index, the cluster table address
   * - 31:16
     - cluster ID, returned in the tag word
   * - 15:0
     - energy, not used by the tagger and not returned

.. list-table:: Cluster table word (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 31:22
     - lowest pad ``pad_lo``
   * - 21:12
     - highest pad ``pad_hi``
   * - 11:0
     - flight time ``F``

The vertex time (``vertex_time``, 16 bits) is counted in the same LSB. Its low
12 bits are its position in the frame, so the expected time of a cluster is
``t_exp = (vertex_time[11:0] + F) mod 4096``.

.. list-table:: Tag word (``tag_data``, 64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - tagged: a hit group matched and its weighted difference is within the final cut
   * - 62
     - matched: at least one window entry was marked
   * - 61:59
     - tile index (0 to 7)
   * - 58:51
     - region index
   * - 50:35
     - cluster ID
   * - 34:23
     - weighted time difference ``D`` (signed, 0 when not matched)
   * - 22:13
     - seed pad (0 when not matched)
   * - 12:7
     - number of merged hits (0 when not matched)
   * - 6:0
     - reserved, always 0

Tagging rule
------------

Each tile keeps the last ``WINDOW_DEPTH`` hits of its lane. ``WINDOW_DEPTH``
is 38, set within the accepted 24 to 48 from the first synthesis of the
two-group tile (table below). A cluster accepted at the edge ``c`` of ``core_clk`` is
compared with the ``WINDOW_DEPTH`` most recent hits of its lane that were
accepted at edges before ``c``. Fewer entries are compared when fewer hits have
arrived since the tile's last reset, by a core reset or a lane flush. Dropped
hits (load, BIST, reset or a disabled lane) never enter the window. With the
match cut ``M`` and final cut ``K`` that the cluster was accepted with:

1. An entry is marked when ``pad_lo <= pad <= pad_hi`` and
   ``|d| <= M``, where ``d = t - t_exp`` as a signed frame difference.
2. Candidate groups. Each group has a seed, a marked entry, and holds every
   marked entry whose pad is the seed's pad, the seed's pad minus one or the
   seed's pad plus one (its three pads). Pad IDs do not wrap. Of equal ``|d|``
   the most recently accepted hit wins every seed choice below.

   - Group A: its seed is the marked entry with the smallest ``|d|``.
   - Group B: its seed is the marked entry with the smallest ``|d|`` among
     those whose pad is not one of group A's three pads. Group B exists only
     when such an entry exists. Its three pads can overlap group A's (a seed B
     two pads from seed A), so an entry can belong to both groups.

3. Each group is merged and tested on its own. With ``S = sum(A)`` and
   ``N = sum(A * d)`` over the group, its weighted difference is
   ``D = sign(N) * floor(|N| / S)`` (rounded towards zero). When ``S = 0`` the
   group's own seed's ``d`` is used. The group passes when ``|D| <= K``.
4. The kept group is group B when group B exists, passes, and either group A
   fails or ``|D_B| < |D_A|``. Otherwise it is group A: group A wins a tie of
   equal ``|D|``, and is kept when no group passes.
5. The cluster is tagged when at least one entry is marked and the kept group
   passes. The tag word's weighted difference, seed pad and number of merged
   hits are the kept group's.

A cluster with no marked entry gives a tag word with tagged and matched at 0.
Every accepted cluster gives exactly one tag word. Because ``|d| <= M <= 255``
for every merged entry, ``|D| <= 255`` in each group.

Two groups are evaluated, not every candidate. Each group needs the masked sums
over the whole window, and the sum unit is the tile's largest arithmetic block.
It runs at half rate for one group, since a tile accepts at most one cluster
every two cycles, so the idle half serves the second group; a third group would
need a second sum unit. Synthesized alone and without constraints, the merge
mask, candidate marks and sums take 9,077 cells at depth 38, about 37% of the
tile (an estimate, since the tile's own synthesis is flat). A cluster
whose only passing group is a third one, with seeds A and B both in failing
groups, is not tagged. The case is a directed test of the model and the bench
(``two_groups_bound``) and is listed among the open items of the design review.

.. list-table:: First synthesis of the two-group tile
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - registers
     - cell area (um2)
   * - 48
     - 28,873
     - 6,215
     - 4,330.6
   * - 42
     - 26,227
     - 5,693
     - 3,930.3
   * - 40
     - 25,599
     - 5,498
     - 3,818.5
   * - 39
     - 25,356
     - 5,411
     - 3,762.2
   * - 38
     - 24,630
     - 5,324
     - 3,677.2

Depth 39 lies nearest the estimate of 25,000 cells, but its tile at 58%
utilization needs a die of 121.770 x 62.100 um (7,562 um2), over the outline
fixed at RTL freeze (121.122 x 61.830 um, 7,489 um2). Depth 38 gives
120.204 x 61.560 um (7,400 um2) and is used. The one-group tile had 25,195
cells at depth 48.

The tile computes ``N`` without multiplying at compare time. Each window entry
stores the product ``A * t`` of its wrapped corrected time when it is written.
Then ``N = sum(A*t) - t_exp * S + 4096 * Wr``, where ``Wr`` is the signed
amplitude sum of the merged entries whose time wrapped against ``t_exp``. When
``t_exp >= 2048`` only entries with ``t < t_exp - 2048`` can wrap, and count
``+A``. When ``t_exp < 2048`` only entries with ``t > t_exp + 2047`` can wrap,
and count ``-A``. So one masked sum suffices.

Hit path
--------

A hit is never stalled. Each lane accepts one hit a cycle. A hit is accepted at
an edge where ``hit_valid[i]`` is high, the core domain is out of reset,
neither table load nor BIST holds the SRAMs and lane ``i`` is enabled (see
Lane enable). Otherwise it is dropped.

.. list-table:: Hit pipeline (edges after acceptance)
   :header-rows: 1

   * - edge
     - level
     - work
   * - ``h``
     - top
     - port register
   * - ``h+1``
     - top
     - SRAM read of word ``pad[9:2]``
   * - ``h+2``
     - top
     - record select, walk and offset, corrected hit register beside the tile
   * - ``h+3``
     - tile
     - boundary register
   * - ``h+4``
     - tile
     - window entry and its product written

Cluster path
------------

Cluster table ``c`` serves tile ``c+4`` at edges ``R+3``, ``R+5``, ... and
tile ``c`` at edges ``R+4``, ``R+6``, ..., of a slot counter that a core reset
clears, with ``R`` the first core edge that sees ``core_rst_n`` high (section
Clocks, resets and modes). ``cluster_ready[i]`` is high
only in the cycles in which tile ``i`` may be accepted, so a lookup never
waits. Each tile therefore accepts at most one cluster every two cycles.

``cluster_ready[i]`` is high when all of the following hold: the core domain is
out of reset, it is tile ``i``'s slot, tile ``i`` has a free credit, neither
table load nor BIST holds the SRAMs and no lane flush holds tile ``i``. It is
driven from a register and is forced low while ``core_rst_n`` is low, without
waiting for an edge.

.. list-table:: Cluster pipeline (edges after acceptance)
   :header-rows: 1

   * - edge
     - level
     - work
   * - ``c``
     - top
     - port register, credit taken, cuts sampled, vertex time sampled
   * - ``c+1``
     - top
     - table SRAM read of word ``region``
   * - ``c+2``
     - top
     - expected time, register beside the tile
   * - ``c+3``
     - tile
     - boundary register
   * - ``c+4``
     - tile
     - compare against the window as written up to edge ``c+3``
   * - ``c+5`` and ``c+6``
     - tile
     - seed of group A, in a comparison tree cut by one register
   * - ``c+7``
     - tile
     - merge mask of group A; candidate marks for seed B (marked entries
       outside group A's three pads)
   * - ``c+8`` to ``c+14``
     - tile
     - group A: sums (1), total (1), ``t_exp * S`` (1), division (4), then
       held to ``c+17``
   * - ``c+8`` to ``c+10``
     - tile
     - group B: seed (2), merge mask (1)
   * - ``c+11`` to ``c+17``
     - tile
     - group B: sums (1), total (1), ``t_exp * S`` (1), division (4)
   * - ``c+18``
     - tile
     - kept group chosen, result register
   * - ``c+19``
     - top
     - tag output register, with ``tag_valid`` high, when the stream holds no
       word, or only one that leaves at ``c+19``; otherwise the tag FIFO
   * - ``c+20``
     - top
     - the tag word leaves, when ``tag_ready`` is high

The latency from the accepting edge to the edge that presents the tag word on
``tag_valid`` is 19 cycles without contention, against a limit of 20.

Each unit after the compare runs in one cycle of two for group A; group B uses
the same unit in the other cycle. This holds because each tile accepts clusters
only in the cycles of its own slot, which alternate with its partner's, so two
clusters of one tile are always an even number of cycles apart. The tile
asserts the spacing in simulation. A tile used elsewhere must receive its
clusters an even number of cycles apart, since clusters three cycles apart
would meet in the shared units.

Each register after the compare is written by the group of its own cycle and
read only in the next cycle. Every operand that a group needs travels with it
through these registers (expected time, seed pad, seed ``|d|`` and sign,
zero-sum flag, merged count, and the divisor of each division step), and the
full marks, ``|d|``, signs and compare pointer of a cluster are kept from tile
edge 3 to tile edge 6 for the second seed search and group B's merge. Group A's
result passes two registers (tile edges 12 and 14) to meet group B's at the
choice. The fields of the whole cluster (region, cluster ID, final cut) move on
registers written every second edge, up to tile edge 14.

.. list-table:: Tile edges of one cluster (tile edge 0 is the boundary register, top edge ``c+3``)
   :header-rows: 1

   * - tile edge
     - group A
     - group B
   * - 1
     - compare (marks, ``|d|``, sign)
     -
   * - 2, 3
     - seed tree, middle and root
     - marks, ``|d|`` and sign kept for the second search
   * - 4
     - merge mask and wrap flags
     - candidate marks
   * - 5
     - sums
     - seed tree, middle
   * - 6
     - total and zero-sum flag
     - seed tree, root
   * - 7
     - ``t_exp * S``
     - merge mask and wrap flags
   * - 8
     - division, bits 7 and 6
     - sums
   * - 9
     - division, bits 5 and 4
     - total and zero-sum flag
   * - 10
     - division, bits 3 and 2
     - ``t_exp * S``
   * - 11
     - quotient, pass flag, held
     - division, bits 7 and 6
   * - 12, 13
     - held
     - division, bits 5 to 2
   * - 14
     - held
     - quotient and pass flag
   * - 15
     - kept group chosen, tile result register
     -

.. list-table:: Ports of ``egt_tile``
   :header-rows: 1

   * - port
     - direction
     - contents
   * - ``clk``
     - in
     - the core clock
   * - ``rst_n``
     - in
     - synchronous reset, low for at least two edges
   * - ``hit_valid``, ``hit_data[35:0]``
     - in
     - the corrected hit: pad 35:26, corrected time 25:14, amplitude 13:0
   * - ``cluster_valid``, ``cluster_data[71:0]``
     - in
     - region 71:64, cluster ID 63:48, ``pad_lo`` 47:38, ``pad_hi`` 37:28,
       ``t_exp`` 27:16, ``M`` 15:8, ``K`` 7:0
   * - ``result_valid``, ``result_data[53:0]``
     - out
     - tagged 53, matched 52, region 51:44, cluster ID 43:28, ``D`` 27:16,
       seed pad 15:6, merged hits 5:0
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, in, out
     - scan enable and the nine segments' scan ports

A cluster taken at a tile edge is compared with the hits taken at earlier
edges, and its result is presented from the fifteenth edge after it.

A cluster uses the vertex time of the latest ``vertex_valid`` accepted at or
before edge ``c``, and the cut values held before edge ``c``, so a cut write
applies to clusters accepted from ``h+3``, as LANE_ENABLE does to hits. A change of either after ``c`` does not affect that cluster. The
vertex register is 0 after a core reset.

The window entries that the seed, merge and sum stages read some cycles after
the compare can be overwritten by newer hits. The last read is the sums of
group B ahead of tile edge 8, after the writes of tile edges 1 to 7. The buffer
therefore holds ``WINDOW_DEPTH + 7`` entries and the compare covers the
``WINDOW_DEPTH`` newest by an age mask, so a hit written after the compare only
replaces an entry that was outside that cluster's window.

Tag streams and credits
-----------------------

Each column has one tag FIFO in the spine, 21 entries and the output register,
which hold 22 words. Tiles ``c`` and ``c+4``
write it on alternate cycles, so their results never collide, and the tag port
reads it. A tag word leaves at an edge where ``tag_valid[c]`` and
``tag_ready[c]`` are both high. ``tag_valid`` is forced low while
``core_rst_n`` is low, without waiting for an edge.

Every tile has its own eleven credits. A credit is taken at the edge that accepts
a cluster and returned to the tile whose tag word leaves the port, so that
neither tile of a column can starve the other. The credit loop is 22 cycles:
the tag word of a cluster accepted at ``c`` can leave at ``c+20``, the credit
returns at that edge, the registered ``cluster_ready`` rises at ``c+21``, and
the tile can be accepted again in its next slot, at ``c+22``. At one cluster every two cycles that needs eleven credits a tile,
and the FIFO holds every credit of both tiles, so a stream loses nothing however
long ``tag_ready`` stays low and runs at full rate while it stays high.

Within one tile, tag words leave in the order in which the clusters were
accepted. Between the two tiles of a column, the order is the order in which
their results reached the FIFO.

Pass-through bus
----------------

``bus_in`` is registered at the west end of the spine and again at the east
end, and ``bus_out`` comes from the second register. A word presented at edge
``n`` appears on ``bus_out`` after edge ``n+1``. Only repeaters lie between the
two stages. Neither stage is reset, and both are scanned.

Configuration and table load
----------------------------

AXI4-Lite runs on ``axi_clk``, which is ``core_clk`` divided by two outside the
block, with each rising edge aligned to a rising edge of ``core_clk``. All
crossings between the two are synchronous and timed. Addresses are byte
addresses of 32-bit registers.

The register map, with reset values and responses, is given in the interface
description.

A table access (read or write) while LOAD is 0 or while BIST runs is answered
SLVERR and leaves the SRAM untouched, so a table access can never block the
write channel that sets LOAD.

With ``h`` the core edge at which a CONTROL write's handshake completes, as
in section Lane enable, the CONTROL register holds a written LOAD from core
edge ``h+2``. Setting LOAD drops hits from edge ``h+3`` and registers
``cluster_ready`` low at ``h+3``, so a cluster can still be accepted at
``h+3``, and its table read at ``h+4`` comes before the handover. At ``h+4``
the SRAMs pass to the table port and LOAD_ACTIVE is loaded 1. A table access
accepted after LOAD was set waits until then. Clearing LOAD returns the SRAMs
to the lookups once every table access already accepted has completed. With
no table access waiting, LOAD_ACTIVE is loaded 0 at ``h+3``, hits are accepted
from ``h+4``, and ``cluster_ready`` is registered by its usual rule from
``h+4``, so a cluster can be accepted from ``h+5``.
Clusters accepted before LOAD was set complete normally. The staging register is not cleared by
LOAD.

The slave takes one write and one read at a time. Its ready outputs are
registered: ``awready`` and ``wready`` are loaded high together at the first
AXI edge at which both ``awvalid`` and ``wvalid`` are seen high, and
``arready`` at the first at which ``arvalid`` is, so each handshake completes
at the next AXI edge. When a read and a write reach the same table in one cycle, the write is
performed first and the read returns the written data. ``bvalid`` and
``rvalid`` stay high until the master takes them.

A register read whose address handshake completes at an AXI edge that
coincides with core edge ``r`` is answered with ``axi_rvalid`` from core edge
``r+2``, the next AXI edge, which is the read's sampling edge. STATUS returns
the core-domain status bits as they stood before the sampling edge, that is as
loaded at edge ``r+1`` or earlier. A core reset does not cut off a register
read, so a STATUS read accepted before the reset asserts is answered OKAY.

Lane enable
-----------

Bit ``l`` of the register LANE_ENABLE (address 0x00010) enables hit lane
``l``. LANE_ENABLE is an AXI-domain configuration register like the cuts. It
gives the responses of every other register and can be read and written while
LOAD is set or BIST runs. Its reset value is given in the register map.

A write completes its handshake at an AXI edge that coincides with core edge
``h``. The register holds the new value from core edge ``h+2``, the next AXI
edge, at which ``axi_bvalid`` rises. A hit on lane ``l`` presented at core edge
``n`` is accepted only when bit ``l`` is 1 in the value that the register held
before edge ``n``. A write therefore takes effect at core edge ``E = h+3``. A
hit of a disabled lane is dropped as a hit during table load is. It never
enters the window and is counted nowhere. The tables, the cuts and the other
lanes are not affected.

A window keeps its hits until newer hits replace them, and only the tile's
reset clears it. To avoid leaving the last hits of a disabled lane in front of
every later cluster of its tile, disabling lane ``l`` (bit ``l`` from 1 to 0)
flushes tile ``l``. Enabling a lane needs no flush, and writing a bit with its
current value does nothing.

.. list-table:: Flush of tile ``l`` (core edges, ``E`` is the edge at which the disable takes effect)
   :header-rows: 1

   * - edge
     - event
   * - ``E``
     - ``cluster_ready[l]`` is registered low. A cluster presented at this edge
       is still accepted when ``cluster_ready[l]`` was high before it, and is
       the last one before the flush.
   * - ``E+19`` and ``E+20``
     - the register that drives tile ``l``'s reset (``tile_rst_n_q`` of tile
       ``l`` in ``egt_top``) is loaded low, so the tile's synchronous reset
       acts at ``E+20`` and ``E+21``
   * - ``E+21``
     - the tile's reset register is loaded high again, and ``cluster_ready[l]``
       is registered low for the last time
   * - ``E+22``
     - ``cluster_ready[l]`` is registered by its usual rule again

``cluster_ready[l]`` is thus low for 22 cycles, whatever its slot, credits or
LOAD. Every cluster of tile ``l`` accepted at or before ``E`` keeps its result,
since the result has passed from the tile to the tag stream by edge ``c+19``
of the cluster pipeline, before the tile's reset acts. The tile's minimum reset
length is two core edges, because every register that its reset clears has a
synchronous reset on ``core_clk`` and no synchronizer lies behind it.

From then on tile ``l`` compares its clusters with an empty window. While lane
``l`` stays disabled, every later cluster of tile ``l`` gives a tag word with
tagged, matched, weighted difference, seed pad and number of merged hits at 0,
and with its region and cluster ID as usual. Hits accepted after the lane is
enabled again fill the window normally.

The flush is run by a sequencer in the core domain. It keeps a core-domain
copy of each enable bit to see a bit fall. It also keeps a pending flag for
each tile and one count of core cycles that all tiles share. The count is 0
after edge ``E`` and advances by one at each edge while any tile is pending. A
disable that takes effect at edge ``E2`` while a flush is pending restarts
the count. Every pending tile then ends with the new flush, on the edges of the
table counted from ``E2``. A tile whose reset had already begun stays in reset
without a break until then. Several lanes disabled by one write flush together.

When lane ``l`` is enabled again during its own flush, its hits are accepted
from that write's edge ``E``, and the flush completes as scheduled. With
``F`` the edge at which the flush's last disable took effect, the tile's reset
clears those hits accepted at or before edge ``F+18``, and hits accepted from
``F+19`` on stay in the window.

A core reset ends a running flush and clears the pending flags and the count,
since it clears every tile itself. It leaves LANE_ENABLE as it is, so the hits
of a disabled lane stay dropped after it. No flush starts when it ends for a
lane that is disabled then, because the reset has already cleared the windows.
An AXI reset enables every lane and starts no flush, and a running flush
continues to its end in the core domain.

Flush status
~~~~~~~~~~~~

STATUS bit 2, FLUSH_ACTIVE, is 1 while a flush of any tile is pending. It is
the OR of the sequencer's pending flags, which are core-domain registers, and a
STATUS read returns it as it stood before the read's sampling edge (see
Configuration and table load), as it does LOAD_ACTIVE. The bit affects no
other STATUS bit or response, and BIST, scan and the TAP do not use it.

.. list-table:: FLUSH_ACTIVE in the core domain (``F`` is the edge at which the last disable of the flush took effect)
   :header-rows: 1

   * - edge
     - FLUSH_ACTIVE
   * - ``E`` of a disable
     - loaded 1, at the edge that registers ``cluster_ready[l]`` low
   * - ``E`` of a further disable while a flush is pending
     - stays 1, and the flush now ends on the edges counted from it
   * - ``F+21``
     - loaded 0, at the edge that loads the tile's reset register high again
       and registers ``cluster_ready[l]`` low for the last time
   * - first core edge at which ``core_rst_n`` is low
     - loaded 0 with the pending flags, and held at 0 through the reset

``E`` is never an AXI edge, because the write's handshake edge ``h`` is one
and ``E = h+3``. A STATUS read whose address handshake completes at core edge
``r`` therefore returns FLUSH_ACTIVE = 1 for every ``r`` from ``E-1`` to
``F+19``, and 0 from ``F+21`` on, until the next disable. A read whose
handshake completes at the same AXI edge as the disabling write's, or earlier,
returns the bit as it was before the write. Enabling a lane, or writing a bit
with its current value, changes nothing, and a flush in progress ends as
scheduled.

Software relies on the following rule. A STATUS read whose address handshake
completes after the write response of a LANE_ENABLE write that disables a lane
returns FLUSH_ACTIVE = 1 unless that flush has ended. ``axi_bvalid`` rises at
``h+2``, so such a read completes its handshake at ``h+4`` or later and samples
at ``h+6`` or later, three edges after ``E``. A read that returns 0 means that
no flush is pending. Its sampling edge is then ``F+23`` or later, so a
LANE_ENABLE write whose handshake completes after that read's response takes
effect at ``F+30`` or later, and the tile's reset, which clears hits accepted
up to ``F+18``, clears none of the hits that the enable admits.

A core reset clears FLUSH_ACTIVE at its first core edge, since it ends the
flush, and no flush starts when the reset ends, so the bit reads 0 until a
disable takes effect after the reset. A STATUS read whose handshake completed
at ``r`` before the reset asserted returns 0 when ``core_rst_n`` fell between
edges ``r`` and ``r+1``, and the bit as it was before the reset when it fell
between ``r+1`` and ``r+2``. In the first case the read can return 0 while
``cluster_ready`` is still low for the reset, so a read of 0 says only that no
flush is pending, not that the tiles accept clusters. An AXI reset does not
change the bit, since the flush runs on in the core domain.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - modes
     - 1.0625 GHz grade
     - 1.125 GHz grade
     - notes
   * - ``core_clk``
     - func, capture, bist, tap
     - 941 ps
     - 888 ps
     - core, tiles, SRAMs, BIST
   * - ``axi_clk``
     - func, capture, bist, tap
     - 1882 ps
     - 1776 ps
     - AXI4-Lite and its registers, ``core_clk`` divided by two outside the
       block
   * - ``core_clk``, ``axi_clk``
     - shift
     - 10 ns
     - 10 ns
     -
   * - ``tck``
     - every mode
     - 40 ns
     - 40 ns
     - TAP, asynchronous to both

The clock uncertainty is 28 ps for setup and 8 ps for hold on every clock in
every mode. The 1.125 GHz grade is timed at 888 ps, because 1/1.125 GHz is
888.9 ps and the period is rounded to the safe side, as 941 ps is for
1.0625 GHz. One part serves both grades: the same layout of each level is
signed off against the limits of both grades.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Functional flip-flops use the synchronized
reset synchronously. The tile receives a registered copy of the core reset,
which a lane flush also drives.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - effect on the other domains
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - pipelines, windows, slot counter, credits, tag FIFOs, vertex register,
       BIST controller and fail flags, table-load handover, a running lane
       flush and FLUSH_ACTIVE with it
     - the AXI port accepts no transfer; a table access that the reset cuts off
       ends with SLVERR; configuration registers keep their values, LANE_ENABLE
       included; the TAP's BIST status reads not done: a change of ``done``, at
       the end of a run or by a core reset, is captured in Capture-DR from the
       fourth rising ``tck`` edge after the core edge that makes it (the fifth
       when the first stage of its synchronizer misses the change)
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (16 core cycles)
     - AXI state, CONTROL, MATCH_CUT, FINAL_CUT, staging register, and sets
       LANE_ENABLE to 0xFF at the AXI edges of the synchronized reset
     - LOAD falls, so the SRAMs return to lookups once the access in flight is
       done; clusters in flight keep the cuts they were accepted with
   * - ``trst_n``
     - 2 ``tck`` cycles; rises only while ``tck`` is held, with no ``tck`` edge
       within one period before or after
     - TAP controller, instruction register, BIST run and test-mode bits
     - a running BIST stops and the collars return to their other ports

The minimum lengths let every synchronizer, the tile's registered copy and the
reset's path into the other synchronous domain see the reset for at least two
edges of the slowest clock involved.

With ``R`` the first core edge that sees ``core_rst_n`` high, hits and vertex
times are accepted from ``R+2``, and tiles 4 to 7 can be accepted from
``R+3`` and tiles 0 to 3 from ``R+4``, each in every second edge after that.
The AXI port can complete its first handshake at the third AXI edge after the
first AXI edge that sees both ``core_rst_n`` and ``axi_rst_n`` high. While a domain is in reset its ports accept
nothing: ``cluster_ready``, ``tag_valid``, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and hits are
dropped. These handshake outputs are gated by their domain's asynchronous
reset, so they fall when the reset asserts. The AXI port accepts nothing while
either the AXI or the core domain is in reset, because table accesses reach
SRAMs in the core domain.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - controls
   * - ``func``
     - core and AXI at the grade's period, TCK 40 ns
     - ``scan_en`` = 0, test mode off
   * - ``shift``
     - core and AXI 10 ns, TCK 40 ns
     - ``scan_en`` = 1, test mode on
   * - ``capture``
     - core and AXI at the grade's period, TCK 40 ns
     - ``scan_en`` = 0, test mode on
   * - ``bist``
     - core and AXI at the grade's period, TCK 40 ns
     - SRAM collars on the BIST port
   * - ``tap``
     - core and AXI at the grade's period, TCK 40 ns
     - TAP control outputs free

Test mode comes from the TAP's scan-control register. It bypasses the reset
synchronizers, so that the reset ports control the functional flip-flops
directly in scan. With test mode on, ``core_rst_n`` and ``axi_rst_n`` change
only while ``core_clk`` and ``axi_clk`` are stopped, one shift period from the
edges on either side, as ``scan_en`` does.

Port budgets
~~~~~~~~~~~~

The port budgets of the interface description are given in picoseconds and
are the same at both grades, because they stand for the neighbouring blocks'
own delays, which do not shrink with this block's clock. The time left inside
the block, the period less the budget and the setup uncertainty, is therefore
53 ps shorter on every ``core_clk`` port at the 1.125 GHz grade, and 106 ps
shorter on every AXI port.

.. list-table:: Port budgets at speed, and the time left inside the block
   :header-rows: 1

   * - ports
     - budget
     - inside at 941 ps
     - inside at 888 ps
   * - ``hit_data``, ``hit_valid``
     - input 425 ps
     - 488 ps
     - 435 ps
   * - ``cluster_data``, ``cluster_valid``, ``cluster_ready``,
       ``vertex_time``, ``vertex_valid``
     - input and output 470 ps
     - 443 ps
     - 390 ps
   * - ``tag_data``, ``tag_valid``, ``tag_ready``
     - input and output 375 ps
     - 538 ps
     - 485 ps
   * - ``bus_in``, ``bus_out``
     - input and output 520 ps
     - 393 ps
     - 340 ps
   * - AXI4-Lite
     - 940 ps each way, on ``axi_clk``
     - 914 ps (at 1882 ps)
     - 808 ps (at 1776 ps)

In scan shift every port takes 40% of its clock's period.

Test
----

Every flip-flop is scanned except the TAP and the registers it drives and the
first stages of synchronizers. Functional flip-flops have synchronous reset,
because the kit's scan flip-flops have no asynchronous reset. Clock gates are
ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` as test enable.
Every bit that a reset clears sits on a flip-flop that no clock gate stops, or
the reset opens its gate.

The 36 scan channels are shared between the tiles and the top. Each tile has
nine equal segments. Channel ``k`` runs from ``scan_in[k]`` through top piece
``k``, segment ``k mod 9`` of tile ``k div 9``, the same segment of tile
``k div 9 + 4``, and back to ``scan_out[k]``. Every chain starts and ends on a
scan flip-flop beside the west-edge scan pins. A lockup latch sits at each join
between a tile and the top, between the two tiles, and between ``core_clk`` and
``axi_clk`` registers.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register. TDO changes on the falling edge of ``tck``.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - name
     - data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, ``0x2E670001``
   * - 0100
     - BIST
     - 14 bits
   * - 0101
     - SCAN_CTRL
     - 1 bit, test mode
   * - 1111 and every other code
     - BYPASS
     - 1 bit

The IDCODE has part number ``0xE670``, bit 0 set and a manufacturer field of
zero, which chip integration replaces with its own code. Its version field
is 2.

The BIST data register captures ``{done, fail, fail_by_sram[11:0]}`` (bit 13
first to bit 0) and its update stage loads bit 0 as the run bit. ``fail_by_sram``
bits 0 to 7 are the lane SRAMs and bits 8 to 11 the cluster tables. ``done``
passes a two-stage synchronizer into ``tck``. The fail bits are sampled into
``tck`` once, when synchronized ``done`` rises, and ``fail`` is their OR, so
both read 0 until ``done`` has been seen. Test-Logic-Reset, whether reached by
``trst_n`` or by TMS, clears the run bit and test mode. The instruction
register and the run and test-mode bits update on the falling edge of ``tck``
in Update-IR and Update-DR.

BIST
~~~~

BIST starts at a rising edge of the run bit, seen through a two-stage
synchronizer in ``core_clk``, once the lookups in flight have drained. The run
bit must have been seen low since the last core reset or run. A table access
that meets a BIST start before it reaches the SRAM ends with SLVERR. One controller runs March C- on all twelve SRAMs
in parallel, with all-zero and all-one words:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``. Each collar
compares its read data and keeps a sticky fail flag. With ``X`` the first
core edge that sees the synchronized run bit high, hits are dropped from ``X``
and ``cluster_ready`` is registered low at ``X``, so a cluster can still be
accepted at ``X``, and its table read at ``X+1`` comes before the march. The
collars pass to the BIST port and BIST_ACTIVE is loaded 1 at ``X+2``.
``done`` rises at ``X+2565``, where the collars return and BIST_ACTIVE is
loaded 0. Hits are accepted again from ``X+2566``, and ``cluster_ready`` is
registered by its usual rule from ``X+2566``, so a cluster can be accepted from
``X+2567``. If LOAD drops hits at ``X-1``, every later edge of the run comes
one edge sooner: BIST_ACTIVE is loaded 1 at ``X+1``, ``done`` rises at
``X+2564``, and with LOAD clear by then hits are accepted again from
``X+2565`` and a cluster from ``X+2566``. BIST overwrites the tables, which
must be reloaded afterwards. A core reset stops it and clears its flags, and a
new run needs the run bit to fall and rise again.

Floorplan
---------

Two rows of four tiles lie on either side of a horizontal spine. The upper row
is placed R0 with its pins on its south edge and the lower row MX, so every
tile's pins face the spine. Column ``c`` of the spine holds lane SRAMs ``c``
and ``c+4`` and cluster table ``c`` with their pin edges facing the column's
logic. The bus registers sit at the two ends of the spine. The AXI slave, TAP,
BIST controller and reset logic sit at the west end. Hit, cluster and vertex
ports are on the north edge, tag ports on the south edge, ``bus_in`` on the
west and ``bus_out`` on the east edge, AXI, TAP and scan on the west edge.

Tiles route on M1 to M6 and bring their power to M6 straps. The top routes to
M7, over the tiles too. M8 and M9 carry a dense power mesh fed from bumps on a
50 um array over the whole block. The static drop limit of 3% at 1.25 times
full-load power is 2.4% at full-load power, shared as 0.6% inside a tile and
1.8% from the bumps to the tile pins and the spine's cells.
