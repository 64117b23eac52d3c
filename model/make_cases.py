#!/usr/bin/env python3
import random
import sys
from pathlib import Path

from egt_model import (COLUMNS, OKAY, TILES, WINDOW_DEPTH, Tagger, CONTROL, MATCH_CUT, FINAL_CUT,
                       calibration_address, calibration_record, make_record, pack_cluster,
                       pack_hit, pack_table, table_address, walk_term)

KIND_END = 0
KIND_HIT = 1
KIND_CLUSTER = 2
KIND_VERTEX = 3
KIND_CUTS = 4
KIND_IDLE = 5

FLUSH_PAD = 1023

# (name, tile, match cut, final cut, vertex, pad_lo, pad_hi, flight, hits as (pad, d, A))
# d is the corrected time less the expected time
CASES = [
    ("compare", 0, 8, 4, 0x0100, 10, 20, 200, [(12, 2, 900)]),
    ("review_r2", 1, 8, 4, 0x1F00, 0, 30, 255, [(7, -1, 100), (8, 3, 100)]),
    ("wrap_above", 2, 8, 4, 0xABC0, 0, 30, 1089, [(20, -3, 30), (21, 3, 10)]),
    ("review_r3", 3, 8, 4, 0x0200, 0, 30, 100, [(5, 3, 0)]),
    ("review_r3_outside", 4, 8, 4, 0x0200, 0, 30, 100, [(5, 6, 0)]),
    ("zero_seed_neighbour", 5, 8, 4, 0x0300, 0, 30, 100, [(10, 1, 0), (11, 6, 50)]),
    ("zero_pair", 6, 8, 4, 0x0300, 0, 30, 100, [(10, -2, 0), (11, 5, 0)]),
    ("review_s2", 7, 50, 10, 0x0400, 0, 255, 100, [(100, 0, 10), (101, 40, 1000), (200, 2, 1000)]),
    ("seed_tie", 0, 8, 4, 0x0500, 0, 63, 100, [(20, -2, 40), (30, 2, 40)]),
    ("seed_tie_swapped", 1, 8, 4, 0x0500, 0, 63, 100, [(30, 2, 40), (20, -2, 40)]),
    ("no_match", 2, 8, 4, 0x0600, 40, 60, 100, [(61, 0, 40), (50, 9, 40), (39, -9, 40)]),
    ("pad_edges", 3, 8, 4, 0x0700, 40, 41, 100, [(40, -8, 10), (41, 8, 10), (39, 0, 10), (42, 0, 10)]),
    ("merge_neighbours", 4, 8, 4, 0x0800, 0, 63,
     100, [(38, 0, 500), (39, 2, 10), (40, 0, 10), (41, -3, 20), (42, 1, 500)]),
    ("rounding_negative", 5, 8, 3, 0x0900, 0, 63, 100, [(5, -4, 1), (5, -3, 1)]),
    ("rounding_positive", 6, 8, 2, 0x0900, 0, 63, 100, [(5, 4, 1), (5, 3, 1)]),
    ("vertex_high_bits", 7, 8, 4, 0xF123, 0, 63, 100, [(6, -4, 0x3FFF), (7, 0, 64)]),
    ("wide_cuts", 0, 255, 255, 0x0A00, 0, 255,
     100, [(50, 255, 0x3FFF), (51, -255, 0x3FFF), (52, 254, 0x3FFF)]),
    ("full_window", 1, 255, 255, 0x0B00, 0, 255, 300,
     [(60 + (index % 3), 255 - (index % 7), 0x3FFF - index) for index in range(WINDOW_DEPTH)]),
    ("walk_correction", 2, 4, 4, 0x0C00, 0, 255, 100, [(33, 1, 0), (34, 0, 64), (35, -1, 0x3FC0)]),
    ("cut_edge_outside", 3, 10, 4, 0x0D00, 0, 255, 100, [(70, 11, 100), (71, -11, 100)]),
    ("final_cut_edge", 4, 10, 4, 0x0D00, 0, 255, 100, [(70, 4, 100), (71, 5, 100), (90, -4, 100)]),
]


def word_line(value, width):
    return f"{value:0{width // 4}x}"


def main():
    root = Path(__file__).resolve().parent.parent
    output = root / "tests" / "cases"
    output.mkdir(parents=True, exist_ok=True)
    generator = random.Random(20240611)

    tagger = Tagger()
    setup = []

    def setup_write(address, data):
        setup.append((address, data))
        assert tagger.write(address, data) == OKAY

    # calibration: random records, pad 1023's record at zero
    assert tagger.write(CONTROL, 1) == OKAY
    used = {(lane, FLUSH_PAD >> 2) for lane in range(TILES)}
    for case in CASES:
        used |= {(case[1], pad >> 2) for pad, _, _ in case[8]}
    for lane in range(TILES):
        for word in sorted(word for used_lane, word in used if used_lane == lane):
            records = [make_record(generator.randrange(1024), generator.randrange(64))
                       for _ in range(4)]
            if word == 255:
                records[3] = 0
            value = sum(record << (16 * index) for index, record in enumerate(records))
            setup_write(calibration_address(lane, word, 0), value & 0xFFFFFFFF)
            setup_write(calibration_address(lane, word, 1), value >> 32)

    # one region a case in its column's table
    for number, case in enumerate(CASES):
        _, tile, _, _, _, pad_low, pad_high, flight, _ = case
        setup_write(table_address(tile % COLUMNS, number), pack_table(pad_low, pad_high, flight))
    assert tagger.write(CONTROL, 0) == OKAY

    steps = []
    expected = []
    match_cut, final_cut = tagger.match_cut, tagger.final_cut
    for number, case in enumerate(CASES):
        _, tile, case_match, case_final, vertex, _, _, flight, hits = case
        if (case_match, case_final) != (match_cut, final_cut):
            steps.append((KIND_CUTS, 0, (case_match << 8) | case_final))
            assert tagger.write(MATCH_CUT, case_match) == OKAY
            assert tagger.write(FINAL_CUT, case_final) == OKAY
            match_cut, final_cut = case_match, case_final
        steps.append((KIND_VERTEX, 0, vertex))
        tagger.set_vertex(vertex)

        for _ in range(WINDOW_DEPTH):
            word = pack_hit(FLUSH_PAD, 0, 0)
            steps.append((KIND_HIT, tile, word))
            tagger.hit(tile, word)

        expected_time = ((vertex & 0xFFF) + flight) % 4096
        for pad, difference, amplitude in hits:
            record = calibration_record(tagger.calibration[tile][pad >> 2], pad)
            offset = (record >> 6) & 0x3FF
            walk = walk_term(record & 0x3F, amplitude)
            time = (expected_time + difference + offset + walk) % 4096
            word = pack_hit(pad, time, amplitude)
            steps.append((KIND_HIT, tile, word))
            tagger.hit(tile, word)

        cluster = pack_cluster(number, 0x5000 + number, generator.randrange(1 << 16))
        steps.append((KIND_CLUSTER, tile, cluster))
        expected.append(tagger.cluster(tile, cluster))
        steps.append((KIND_IDLE, 0, 2))
    steps.append((KIND_END, 0, 0))

    # setup: {address, data} written with LOAD set, closed by a line with bit 63 set
    # steps: {kind[3:0], lane or tile[3:0], payload[55:0]}
    # expected: the tag word of every cluster in step order
    header = "// generated by model/make_cases.py; do not edit\n"
    lines = [word_line((address << 32) | data, 64) for address, data in setup]
    lines.append(word_line(1 << 63, 64))
    (output / "directed_setup.hex").write_text(header + "\n".join(lines) + "\n")
    lines = [word_line((kind << 60) | (index << 56) | payload, 64) for kind, index, payload in steps]
    (output / "directed_steps.hex").write_text(header + "\n".join(lines) + "\n")
    lines = [word_line(word, 64) for word in expected]
    (output / "directed_expected.hex").write_text(header + "\n".join(lines) + "\n")

    for (name, *_), word in zip(CASES, expected):
        print(f"{name:22s} {word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
