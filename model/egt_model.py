import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent / "rtl"


def rtl_window_depth():
    """The window depth as the RTL sets it, so that one edit there moves the model too."""
    patterns = [(RTL / "egt_pkg.sv", r"localparam\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)\s*;"),
                (RTL / "egt_tile.sv", r"parameter\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)")]
    for path, pattern in patterns:
        found = re.search(pattern, path.read_text())
        if found:
            return int(found.group(1))
    raise RuntimeError("WINDOW_DEPTH not found in rtl/egt_pkg.sv or rtl/egt_tile.sv")


# sizes
TILES = 8
COLUMNS = 4
WINDOW_DEPTH = rtl_window_depth()
FRAME = 4096
PAD_MAX = 1023

# register map
CONTROL = 0x00000
STATUS = 0x00004
MATCH_CUT = 0x00008
FINAL_CUT = 0x0000C
LANE_ENABLE = 0x00010
CALIBRATION_BASE = 0x10000
CALIBRATION_LANE_STRIDE = 0x800
TABLE_BASE = 0x20000
TABLE_COLUMN_STRIDE = 0x400

OKAY = 0
SLVERR = 2
DECERR = 3

# STATUS bits
LOAD_ACTIVE = 1 << 0
BIST_ACTIVE = 1 << 1
FLUSH_ACTIVE = 1 << 2

# TAP identification: version 2 is release 1.4
IDCODE_VERSION = 2
IDCODE_PART = 0xE670
IDCODE = (IDCODE_VERSION << 28) | (IDCODE_PART << 12) | 1

MATCH_CUT_RESET = 16
FINAL_CUT_RESET = 4
LANE_ENABLE_RESET = 0xFF

# lane enable timing in core edges: a write whose handshake is at edge h is held
# from h+2 and decides hits from h+3 (E); a disable holds cluster_ready low after
# edges E to E+21 and loads the tile's reset register low at E+19 and E+20
WRITE_HOLD = 2
WRITE_EFFECT = 3
FLUSH_EDGES = 22
FLUSH_RESET = (19, 20)
FLUSH_RESET_END = 21
# a hit accepted at edge n enters the tile's boundary register at n+3
HIT_TO_TILE = 3
# FLUSH_ACTIVE is loaded 1 at E and 0 at F+21, F the last disable's E; a read whose
# handshake is at edge r samples it at r+2, as loaded at r+1 or earlier
FLUSH_ACTIVE_END = 21
READ_SAMPLE = 2


def frame_difference(a, b):
    """Signed 12-bit difference a - b modulo 4096."""
    value = (a - b) % FRAME
    return value - FRAME if value >= FRAME // 2 else value


def walk_term(coefficient, amplitude):
    return (coefficient * (255 - ((amplitude >> 6) & 0xFF))) >> 6


def corrected_time(time, amplitude, record):
    offset = (record >> 6) & 0x3FF
    coefficient = record & 0x3F
    return (time - offset - walk_term(coefficient, amplitude)) % FRAME


def calibration_record(word, pad):
    return (word >> (16 * (pad & 3))) & 0xFFFF


def make_record(offset, coefficient):
    return ((offset & 0x3FF) << 6) | (coefficient & 0x3F)


# word packing
def pack_hit(pad, time, amplitude):
    return ((pad & 0x3FF) << 26) | ((time & 0xFFF) << 14) | (amplitude & 0x3FFF)


def unpack_hit(word):
    return (word >> 26) & 0x3FF, (word >> 14) & 0xFFF, word & 0x3FFF


def pack_cluster(region, cluster_id, energy=0):
    return ((region & 0xFF) << 32) | ((cluster_id & 0xFFFF) << 16) | (energy & 0xFFFF)


def unpack_cluster(word):
    return (word >> 32) & 0xFF, (word >> 16) & 0xFFFF, word & 0xFFFF


def pack_table(pad_low, pad_high, flight):
    return ((pad_low & 0x3FF) << 22) | ((pad_high & 0x3FF) << 12) | (flight & 0xFFF)


def unpack_table(word):
    return (word >> 22) & 0x3FF, (word >> 12) & 0x3FF, word & 0xFFF


@dataclass
class Hit:
    pad: int
    time: int
    amplitude: int


@dataclass
class Tag:
    tagged: bool
    matched: bool
    tile: int
    region: int
    cluster_id: int
    difference: int
    seed_pad: int
    count: int

    def word(self):
        return pack_tag(self)


def pack_tag(tag):
    return ((int(tag.tagged) << 63)
            | (int(tag.matched) << 62)
            | ((tag.tile & 0x7) << 59)
            | ((tag.region & 0xFF) << 51)
            | ((tag.cluster_id & 0xFFFF) << 35)
            | ((tag.difference & 0xFFF) << 23)
            | ((tag.seed_pad & 0x3FF) << 13)
            | ((tag.count & 0x3F) << 7))


def unpack_tag(word):
    difference = (word >> 23) & 0xFFF
    if difference >= 2048:
        difference -= 4096
    return Tag(tagged=bool((word >> 63) & 1),
               matched=bool((word >> 62) & 1),
               tile=(word >> 59) & 0x7,
               region=(word >> 51) & 0xFF,
               cluster_id=(word >> 35) & 0xFFFF,
               difference=difference,
               seed_pad=(word >> 13) & 0x3FF,
               count=(word >> 7) & 0x3F)


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def hardware_numerator(merged, expected):
    """Numerator as the tile forms it: sum(A*t) - t_exp*S + 4096*Wr."""
    product_sum = sum(hit.amplitude * hit.time for hit in merged)
    amplitude_sum = sum(hit.amplitude for hit in merged)
    wrapped = 0
    for hit in merged:
        if expected >= 2048 and hit.time < expected - 2048:
            wrapped += hit.amplitude
        if expected < 2048 and hit.time > expected + 2047:
            wrapped -= hit.amplitude
    return product_sum - expected * amplitude_sum + FRAME * wrapped


@dataclass
class Group:
    seed_pad: int
    seed_difference: int
    difference: int
    count: int
    passes: bool


def seed_entry(entries):
    """Smallest |d|; of equal |d| the most recently accepted hit."""
    seed = entries[0]
    for entry in entries[1:]:
        if abs(entry[2]) <= abs(seed[2]):
            seed = entry
    return seed


def merge_group(marked, seed, expected, final_cut):
    seed_pad = seed[1].pad
    merged = [entry for entry in marked if abs(entry[1].pad - seed_pad) <= 1]
    amplitude_sum = sum(entry[1].amplitude for entry in merged)
    numerator = sum(entry[1].amplitude * entry[2] for entry in merged)
    assert numerator == hardware_numerator([entry[1] for entry in merged], expected)
    if amplitude_sum == 0:
        difference = seed[2]
    else:
        difference = truncating_divide(numerator, amplitude_sum)
    return Group(seed_pad, seed[2], difference, len(merged), abs(difference) <= final_cut)


def evaluate_groups(window, pad_low, pad_high, expected, match_cut, final_cut):
    """Groups A and B of a window listed oldest first; None where a group does not exist."""
    marked = []
    for age, hit in enumerate(window):
        difference = frame_difference(hit.time, expected)
        if pad_low <= hit.pad <= pad_high and abs(difference) <= match_cut:
            marked.append((age, hit, difference))
    if not marked:
        return None, None

    seed_a = seed_entry(marked)
    group_a = merge_group(marked, seed_a, expected, final_cut)

    # pad IDs do not wrap, so pad 1023 is never beside pad 0
    candidates = [entry for entry in marked if abs(entry[1].pad - seed_a[1].pad) > 1]
    if not candidates:
        return group_a, None
    group_b = merge_group(marked, seed_entry(candidates), expected, final_cut)
    return group_a, group_b


def kept_group(group_a, group_b):
    if group_b is not None and group_b.passes:
        if not group_a.passes or abs(group_b.difference) < abs(group_a.difference):
            return group_b
    return group_a


def evaluate(window, pad_low, pad_high, expected, match_cut, final_cut):
    """Apply the tagging rule to a window listed oldest first.

    Returns (tagged, matched, difference, seed_pad, count).
    """
    group_a, group_b = evaluate_groups(window, pad_low, pad_high, expected, match_cut, final_cut)
    if group_a is None:
        return False, False, 0, 0, 0
    kept = kept_group(group_a, group_b)
    return kept.passes, True, kept.difference, kept.seed_pad, kept.count


class Tile:
    def __init__(self, index, depth=WINDOW_DEPTH):
        self.index = index
        self.window = deque(maxlen=depth)
        self.edges = deque(maxlen=depth)

    def reset(self, keep_from=None):
        """Clears the window. Hits accepted at edge keep_from or later are still in the top's
        lane pipeline when the tile's own reset acts, so they stay."""
        kept = []
        if keep_from is not None:
            kept = [(edge, hit) for edge, hit in zip(self.edges, self.window) if edge >= keep_from]
        self.window.clear()
        self.edges.clear()
        for edge, hit in kept:
            self.add_hit(hit, edge)

    def add_hit(self, hit, edge=0):
        self.window.append(hit)
        self.edges.append(edge)

    def cluster(self, region, cluster_id, table_word, vertex, match_cut, final_cut):
        pad_low, pad_high, flight = unpack_table(table_word)
        expected = ((vertex & 0xFFF) + flight) % FRAME
        tagged, matched, difference, seed_pad, count = evaluate(
            list(self.window), pad_low, pad_high, expected, match_cut, final_cut)
        return Tag(tagged, matched, self.index, region, cluster_id, difference, seed_pad, count)


class LaneEnable:
    """LANE_ENABLE in the AXI domain and the flush sequencer in the core domain, edge by edge."""

    def __init__(self):
        self.register = LANE_ENABLE_RESET
        self.writes = {}
        self.seen = LANE_ENABLE_RESET
        self.pending = 0
        self.count = None
        self.tile_reset = 0

    def axi_reset(self):
        self.register = LANE_ENABLE_RESET
        self.writes.clear()

    def core_reset(self):
        self.pending = 0
        self.count = None
        self.tile_reset = 0
        self.seen = self.register

    def write(self, handshake, data):
        self.writes[handshake + WRITE_HOLD] = data & 0xFF

    @property
    def hold(self):
        """Tiles whose cluster_ready the flush holds low after the last edge."""
        return self.pending

    @property
    def flush_active(self):
        """FLUSH_ACTIVE as the core domain holds it after the last edge."""
        return bool(self.pending) and self.count < FLUSH_ACTIVE_END

    def edge(self, number, core_reset=False, axi_reset=False):
        """Core edge number; axi_reset marks an AXI edge with the synchronized AXI reset asserted.

        Returns the lanes that accept hits at this edge and the tiles whose own reset acts at it.
        """
        held = self.register
        resetting = self.tile_reset
        if core_reset:
            self.core_reset()
            accepting = 0
        else:
            disabled = self.seen & ~held & 0xFF
            if disabled:
                self.pending |= disabled
                self.count = 0
            elif self.pending:
                self.count += 1
                if self.count == FLUSH_EDGES:
                    self.pending = 0
                    self.count = None
            self.seen = held
            low = 0
            for tile in range(TILES):
                if not (self.pending >> tile) & 1:
                    continue
                begun = (self.tile_reset >> tile) & 1 and self.count < FLUSH_RESET_END
                if self.count in FLUSH_RESET or begun:
                    low |= 1 << tile
            self.tile_reset = low
            accepting = held
        if axi_reset:
            self.axi_reset()
        elif number in self.writes:
            self.register = self.writes.pop(number)
        return accepting, resetting


class Tagger:
    """The block at transaction level: AXI accesses, hits, clusters and resets.

    Every hit and cluster takes one core edge of its own, and step() presents several at
    one edge. Uninitialised SRAM words read as None until written.
    """

    def __init__(self, depth=WINDOW_DEPTH):
        self.tiles = [Tile(index, depth) for index in range(TILES)]
        self.calibration = [[None] * 256 for _ in range(TILES)]
        self.tables = [[None] * 256 for _ in range(COLUMNS)]
        self.bist_active = False
        self.edge = 0
        self.lanes = LaneEnable()
        self.axi_reset()
        self.core_reset()

    # resets
    def core_reset(self):
        for tile in self.tiles:
            tile.reset()
        self.vertex = 0
        self.bist_active = False
        self.lanes.core_reset()

    def axi_reset(self):
        self.load = False
        self.match_cut = MATCH_CUT_RESET
        self.final_cut = FINAL_CUT_RESET
        self.staging = 0
        self.lanes.axi_reset()

    # core edges
    def step(self, hits=None, clusters=None, core_reset=False, axi_reset=False):
        """One core edge with hits {lane: word} and clusters {tile: word} presented.

        Returns the accepted lanes and the tag word of every cluster. A cluster offered while
        its cluster_ready is low raises ValueError. axi_reset marks an AXI edge at which the
        synchronized AXI reset is asserted.
        """
        hits = hits or {}
        clusters = clusters or {}
        self.edge += 1
        hold = self.lanes.hold
        accepting, resetting = self.lanes.edge(self.edge, core_reset, axi_reset)
        for tile in range(TILES):
            if (resetting >> tile) & 1:
                self.tiles[tile].reset(keep_from=self.edge - HIT_TO_TILE + 1)
        if core_reset:
            for tile in self.tiles:
                tile.reset()
            self.vertex = 0
            self.bist_active = False
            if clusters:
                raise ValueError("cluster offered in core reset")
        tags = {}
        for tile, word in clusters.items():
            if (hold >> tile) & 1:
                raise ValueError(f"cluster offered to tile {tile} while its flush holds cluster_ready low")
            tags[tile] = self._cluster(tile, word)
        accepted = set()
        for lane, word in hits.items():
            if (accepting >> lane) & 1 and self._hit(lane, word):
                accepted.add(lane)
        if axi_reset:
            self.axi_reset()
        return accepted, tags

    def idle(self, count):
        for _ in range(count):
            self.step()

    def flush_idle(self):
        """Edges until no flush is pending."""
        while self.lanes.pending or self.lanes.writes:
            self.step()

    # ports
    def hit(self, lane, word):
        """A hit presented at a port edge; returns whether it was accepted."""
        return lane in self.step(hits={lane: word})[0]

    def _hit(self, lane, word):
        if self.load or self.bist_active:
            return False
        pad, time, amplitude = unpack_hit(word)
        record_word = self.calibration[lane][pad >> 2]
        if record_word is None:
            raise ValueError(f"lane {lane} calibration word {pad >> 2} not loaded")
        record = calibration_record(record_word, pad)
        self.tiles[lane].add_hit(Hit(pad, corrected_time(time, amplitude, record), amplitude), self.edge)
        return True

    def set_vertex(self, vertex):
        self.vertex = vertex & 0xFFFF

    def cluster_ready(self, tile=None):
        """Whether cluster_ready may be high before the next edge (slots and credits aside)."""
        if tile is not None and (self.lanes.hold >> tile) & 1:
            return False
        return not (self.load or self.bist_active)

    def cluster(self, tile, word):
        """A cluster accepted at a port edge; returns its tag word."""
        return self.step(clusters={tile: word})[1][tile]

    def _cluster(self, tile, word):
        if not self.cluster_ready():
            raise ValueError("cluster offered while the SRAMs are held")
        region, cluster_id, _ = unpack_cluster(word)
        table_word = self.tables[tile % COLUMNS][region]
        if table_word is None:
            raise ValueError(f"table {tile % COLUMNS} word {region} not loaded")
        tag = self.tiles[tile].cluster(region, cluster_id, table_word, self.vertex,
                                       self.match_cut, self.final_cut)
        return tag.word()

    # register map
    @staticmethod
    def decode(address):
        """Returns (kind, index, word, half) or None for an unmapped address."""
        if address in (CONTROL, STATUS, MATCH_CUT, FINAL_CUT, LANE_ENABLE):
            return ("register", address, 0, 0)
        if CALIBRATION_BASE <= address < CALIBRATION_BASE + TILES * CALIBRATION_LANE_STRIDE:
            offset = address - CALIBRATION_BASE
            if offset % 4:
                return None
            lane = offset // CALIBRATION_LANE_STRIDE
            word = (offset % CALIBRATION_LANE_STRIDE) // 8
            half = (offset // 4) % 2
            return ("calibration", lane, word, half)
        if TABLE_BASE <= address < TABLE_BASE + COLUMNS * TABLE_COLUMN_STRIDE:
            offset = address - TABLE_BASE
            if offset % 4:
                return None
            return ("table", offset // TABLE_COLUMN_STRIDE, (offset % TABLE_COLUMN_STRIDE) // 4, 0)
        return None

    def table_port_open(self):
        return self.load and not self.bist_active

    def write(self, address, data, strobe=0xF, handshake=None):
        """An AXI write. A LANE_ENABLE write given its handshake edge takes effect as the core
        edges pass; without one, its handshake is the next edge and the write returns once it
        has taken effect and any flush it started has ended."""
        target = self.decode(address)
        if target is None:
            return DECERR
        if strobe != 0xF:
            return SLVERR
        kind, index, word, half = target
        data &= 0xFFFFFFFF
        if kind == "register":
            if index == LANE_ENABLE:
                if handshake is None:
                    self.lanes.write(self.edge + 1, data)
                    self.idle(1 + WRITE_EFFECT)
                    self.flush_idle()
                else:
                    self.lanes.write(handshake, data)
            elif index == CONTROL:
                self.load = bool(data & 1)
            elif index == MATCH_CUT:
                self.match_cut = data & 0xFF
            elif index == FINAL_CUT:
                self.final_cut = data & 0xFF
            return OKAY
        if not self.table_port_open():
            return SLVERR
        if kind == "calibration":
            if half == 0:
                self.staging = data
            else:
                self.calibration[index][word] = (data << 32) | self.staging
            return OKAY
        self.tables[index][word] = data
        return OKAY

    def status(self):
        return (LOAD_ACTIVE * int(self.table_port_open()) | BIST_ACTIVE * int(self.bist_active)
                | FLUSH_ACTIVE * int(self.lanes.flush_active))

    def read(self, address):
        """An AXI read. STATUS gives the core-domain bits after the last edge, which a read
        whose handshake is READ_SAMPLE - 1 edges before the next edge returns."""
        target = self.decode(address)
        if target is None:
            return DECERR, 0
        kind, index, word, half = target
        if kind == "register":
            if index == CONTROL:
                return OKAY, int(self.load)
            if index == STATUS:
                return OKAY, self.status()
            if index == MATCH_CUT:
                return OKAY, self.match_cut
            if index == LANE_ENABLE:
                return OKAY, self.lanes.register
            return OKAY, self.final_cut
        if not self.table_port_open():
            return SLVERR, 0
        if kind == "calibration":
            value = self.calibration[index][word]
            return OKAY, None if value is None else (value >> (32 * half)) & 0xFFFFFFFF
        return OKAY, self.tables[index][word]


def calibration_address(lane, word, half):
    return CALIBRATION_BASE + CALIBRATION_LANE_STRIDE * lane + 8 * word + 4 * half


def table_address(column, word):
    return TABLE_BASE + TABLE_COLUMN_STRIDE * column + 4 * word
