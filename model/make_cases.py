#!/usr/bin/env python3
import random
import sys
from pathlib import Path

from egt_model import (COLUMNS, FRAME, OKAY, TILES, WINDOW_DEPTH, Tagger, CONTROL, MATCH_CUT, FINAL_CUT,
                       calibration_address, calibration_record, make_record, pack_cluster,
                       pack_hit, pack_table, table_address, unpack_tag, walk_term)

KIND_END = 0
KIND_HIT = 1
KIND_CLUSTER = 2
KIND_VERTEX = 3
KIND_CUTS = 4
KIND_IDLE = 5
KIND_SLOT = 6

# a slot step marked exact must find cluster_ready already high
SLOT_EXACT = 1 << 55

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
     100, [(38, 8, 500), (39, 2, 10), (40, 0, 10), (41, -3, 20), (42, 8, 500)]),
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
    ("group_b_beside", 5, 8, 4, 0x0800, 0, 63,
     100, [(38, 0, 500), (39, 2, 10), (40, 0, 10), (41, -3, 20), (42, 1, 500)]),
    ("marked_only_a", 6, 50, 10, 0x0400, 0, 255, 100, [(100, 0, 10), (101, 40, 1000), (99, -3, 5)]),
    ("no_b_widest_cut", 7, 255, 255, 0x0400, 0, 255, 100, [(100, 200, 10), (101, 255, 10)]),
    ("zero_sum_a", 0, 50, 10, 0x0400, 0, 255, 100, [(100, 2, 0), (101, 40, 0), (200, 3, 100)]),
    ("zero_sum_b", 1, 50, 10, 0x0400, 0, 255, 100, [(100, 1, 10), (101, 40, 1000), (200, -3, 0), (201, 30, 0)]),
    ("equal_d_tie", 2, 50, 10, 0x0400, 0, 255, 100, [(100, 4, 100), (200, -4, 100)]),
    ("equal_d_tie_swapped", 3, 50, 10, 0x0400, 0, 255, 100, [(200, -4, 100), (100, 4, 100)]),
    ("adjacent_no_b", 4, 50, 10, 0x0400, 0, 255,
     100, [(99, 20, 1000), (100, 0, 10), (101, 1, 10), (102, -5, 1000)]),
    ("seed_b_shared", 5, 50, 10, 0x0400, 0, 255, 100, [(100, 0, 10), (101, 8, 100), (102, 1, 1000)]),
    ("seed_b_shared_fail", 6, 50, 10, 0x0400, 0, 255, 100, [(100, 0, 10), (101, 30, 1000), (102, 1, 1000)]),
    ("pad_0_seed_a", 7, 50, 10, 0x0700, 0, 1023, 300, [(1023, 3, 100), (0, 0, 100)]),
    ("pad_1023_seed_a", 0, 50, 10, 0x0700, 0, 1023, 300, [(1022, 40, 1000), (1023, 1, 10), (0, 2, 100)]),
    ("wrap_b_upper", 1, 50, 10, 0x0F00, 0, 255, 250, [(100, 0, 10), (101, -40, 1000), (200, 8, 1000)]),
    ("wrap_b_lower", 2, 50, 10, 0x0FFF, 0, 255, 4, [(100, 0, 10), (101, 40, 1000), (200, -6, 1000)]),
    ("wrap_a", 3, 50, 10, 0x0F00, 0, 255, 250, [(100, 4, 100), (101, 8, 100), (200, -30, 100)]),
    ("two_groups_bound", 4, 50, 10, 0x0400, 0, 511,
     100, [(100, 0, 10), (101, 40, 1000), (200, 1, 10), (201, 40, 1000), (300, 2, 1000)]),
    ("seed_b_tie", 5, 50, 10, 0x0400, 0, 511, 100, [(100, 0, 10), (101, 40, 1000), (300, -3, 50), (200, 3, 50)]),
    ("r2d_full_marks", 6, 50, 3, 0x0400, 0, 255, 100, [(100, 0, 10), (101, 8, 1000), (102, 1, 1000)]),
]

# clusters of one tile a fixed number of cycles apart, so that a register that two
# groups share wrongly carries one cluster's operand into the other's result
# (name, tile, match cut, final cut, vertex, spacing, clusters as (pad_lo, pad_hi, t_exp),
#  hits as (pad, corrected time, A))
PIPELINE_CASES = [
    ("r2a_divisor", 0, 50, 4, 0x0100, 2, [(0, 255, 500), (290, 310, 500)],
     [(100, 500, 10), (101, 540, 1000), (200, 502, 1000), (300, 505, 10)]),
    ("r2b_held_result", 1, 50, 10, 0x0100, 2, [(0, 255, 500), (390, 410, 800)],
     [(100, 500, 10), (101, 540, 1000), (200, 502, 1000), (400, 800, 300)]),
    ("r2c_expected_time", 2, 50, 10, 0x0100, 4, [(0, 255, 4090), (490, 510, 100)],
     [(100, 4090, 10), (101, 4050, 1000), (200, 2, 1000), (500, 103, 50)]),
    ("r2d_marks", 3, 50, 3, 0x0100, 2, [(290, 410, 500), (90, 110, 500)],
     [(300, 500, 10), (301, 540, 1000), (400, 502, 1000), (100, 500, 10), (101, 508, 1000), (102, 501, 1000)]),
    ("r2_triple", 4, 50, 10, 0x0100, 2, [(0, 255, 500), (290, 310, 700), (390, 410, 900)],
     [(100, 500, 10), (101, 540, 1000), (200, 502, 1000), (300, 705, 10), (301, 690, 200), (400, 900, 7)]),
]

# windows filled to exactly WINDOW_DEPTH behind hits that have just left them: the oldest
# compared hit is group B's only member, with hits after the cluster in every cycle up to the
# one whose write first replaces a compared entry; and a window edge that a depth one more or
# one less than the model's would move
# (name, tile, match cut, final cut, vertex, (pad_lo, pad_hi, t_exp), hits just out of the window,
#  hits in it oldest first, filler hit, hit after the cluster, its count)
WINDOW_CASES = [
    ("guard_oldest_in_b", 7, 50, 10, 0x0100, (90, 210, 500), [],
     [(200, 502, 1000), (100, 500, 10), (101, 540, 1000)], (FLUSH_PAD, 0, 0), (FLUSH_PAD, 3000, 16383), 8),
    ("window_edge", 6, 8, 4, 0x0200, (10, 30, 300), [(20, 301, 100)],
     [(21, 302, 100)], (FLUSH_PAD, 0, 0), (FLUSH_PAD, 0, 0), 0),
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

    # every case as (name, tile, cuts, vertex, clusters as (pad_lo, pad_hi, flight), actions)
    # with actions ("hit", pad, corrected time, A), ("cluster", number), ("slot", number, exact)
    # and ("idle", cycles)
    scenarios = []
    for name, tile, case_match, case_final, vertex, pad_low, pad_high, flight, hits in CASES:
        expected_time = ((vertex & 0xFFF) + flight) % FRAME
        actions = [("hit", pad, (expected_time + difference) % FRAME, amplitude)
                   for pad, difference, amplitude in hits]
        actions += [("cluster", 0), ("idle", 2)]
        scenarios.append((name, tile, case_match, case_final, vertex, [(pad_low, pad_high, flight)], actions))
    for name, tile, case_match, case_final, vertex, spacing, clusters, hits in PIPELINE_CASES:
        actions = [("hit", *hit) for hit in hits]
        for number in range(len(clusters)):
            actions += [("slot", number, number > 0), ("idle", spacing)]
        actions.append(("idle", 2))
        regions = [(pad_low, pad_high, (expected_time - vertex) % FRAME)
                   for pad_low, pad_high, expected_time in clusters]
        scenarios.append((name, tile, case_match, case_final, vertex, regions, actions))
    for name, tile, case_match, case_final, vertex, cluster, before, hits, filler, after, count in WINDOW_CASES:
        actions = [("hit", *hit) for hit in before + hits]
        actions += [("hit", *filler)] * (WINDOW_DEPTH - len(hits))
        actions += [("slot", 0, False)] + [("hit", *after)] * count + [("idle", 2)]
        pad_low, pad_high, expected_time = cluster
        regions = [(pad_low, pad_high, (expected_time - vertex) % FRAME)]
        scenarios.append((name, tile, case_match, case_final, vertex, regions, actions))

    # calibration: random records, pad 1023's record at zero
    assert tagger.write(CONTROL, 1) == OKAY
    used = {(lane, FLUSH_PAD >> 2) for lane in range(TILES)}
    for _, tile, _, _, _, _, actions in scenarios:
        used |= {(tile, action[1] >> 2) for action in actions if action[0] == "hit"}
    for lane in range(TILES):
        for word in sorted(word for used_lane, word in used if used_lane == lane):
            records = [make_record(generator.randrange(1024), generator.randrange(64))
                       for _ in range(4)]
            if word == 255:
                records[3] = 0
            value = sum(record << (16 * index) for index, record in enumerate(records))
            setup_write(calibration_address(lane, word, 0), value & 0xFFFFFFFF)
            setup_write(calibration_address(lane, word, 1), value >> 32)

    # one region for each cluster in its column's table
    regions = []
    next_region = [0] * COLUMNS
    for _, tile, _, _, _, clusters, _ in scenarios:
        numbers = []
        for pad_low, pad_high, flight in clusters:
            column = tile % COLUMNS
            numbers.append(next_region[column])
            setup_write(table_address(column, next_region[column]), pack_table(pad_low, pad_high, flight))
            next_region[column] += 1
        regions.append(numbers)
    assert max(next_region) <= 256
    assert tagger.write(CONTROL, 0) == OKAY

    steps = []
    expected = []
    names = []
    match_cut, final_cut = tagger.match_cut, tagger.final_cut
    for (name, tile, case_match, case_final, vertex, _, actions), numbers in zip(scenarios, regions):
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

        for action in actions:
            if action[0] == "hit":
                _, pad, corrected, amplitude = action
                record = calibration_record(tagger.calibration[tile][pad >> 2], pad)
                offset = (record >> 6) & 0x3FF
                walk = walk_term(record & 0x3F, amplitude)
                word = pack_hit(pad, (corrected + offset + walk) % FRAME, amplitude)
                steps.append((KIND_HIT, tile, word))
                tagger.hit(tile, word)
            elif action[0] in ("cluster", "slot"):
                region = numbers[action[1]]
                cluster = pack_cluster(region, 0x5000 + len(expected), generator.randrange(1 << 16))
                if action[0] == "cluster":
                    steps.append((KIND_CLUSTER, tile, cluster))
                else:
                    steps.append((KIND_SLOT, tile, cluster | (SLOT_EXACT if action[2] else 0)))
                expected.append(tagger.cluster(tile, cluster))
                names.append(name if len(numbers) == 1 else f"{name}.{action[1]}")
            else:
                steps.append((KIND_IDLE, 0, action[1]))
    steps.append((KIND_END, 0, 0))

    # setup: {address, data} written with LOAD set, closed by a line with bit 63 set and
    # the window depth that the cases were made for in bits 31:0
    # steps: {kind[3:0], lane or tile[3:0], payload[55:0]}
    # expected: the tag word of every cluster in step order
    header = "// generated by model/make_cases.py; do not edit\n"
    lines = [word_line((address << 32) | data, 64) for address, data in setup]
    lines.append(word_line((1 << 63) | WINDOW_DEPTH, 64))
    (output / "directed_setup.hex").write_text(header + "\n".join(lines) + "\n")
    lines = [word_line((kind << 60) | (index << 56) | payload, 64) for kind, index, payload in steps]
    (output / "directed_steps.hex").write_text(header + "\n".join(lines) + "\n")
    lines = [word_line(word, 64) for word in expected]
    (output / "directed_expected.hex").write_text(header + "\n".join(lines) + "\n")

    for name, word in zip(names, expected):
        print(f"{name:22s} {word:016x} {unpack_tag(word)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
