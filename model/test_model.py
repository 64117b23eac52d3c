import pytest

from egt_model import (WINDOW_DEPTH, DECERR, OKAY, SLVERR, CONTROL, FINAL_CUT, LANE_ENABLE, MATCH_CUT, STATUS,
                       IDCODE, READ_SAMPLE, TILES, Hit, Tag, Tagger, calibration_address, corrected_time,
                       evaluate, evaluate_groups,
                       frame_difference, hardware_numerator, make_record, pack_cluster,
                       pack_hit, pack_table, pack_tag, table_address, unpack_tag)


def run(hits, expected, match_cut, final_cut, pad_low=0, pad_high=1023):
    window = [Hit(pad, time, amplitude) for pad, time, amplitude in hits]
    return evaluate(window, pad_low, pad_high, expected, match_cut, final_cut)


def groups(hits, expected, match_cut, final_cut, pad_low=0, pad_high=1023):
    window = [Hit(pad, time, amplitude) for pad, time, amplitude in hits]
    return evaluate_groups(window, pad_low, pad_high, expected, match_cut, final_cut)


def test_frame_difference():
    assert frame_difference(4094, 4095) == -1
    assert frame_difference(2, 4095) == 3
    assert frame_difference(4095, 1) == -2
    assert frame_difference(2048, 0) == -2048
    assert frame_difference(2047, 0) == 2047


def test_review_r2_wrap_below_expected():
    # t_exp = 4095, M = 8, K = 4
    # d(4094) = -1, d(2) = 2 - 4095 + 4096 = +3, both marked
    # seed |d| = 1 at t = 4094, pad 7; pad 8 is a neighbour, so both merge
    # S = 200, N = -100 + 300 = 200, D = 1, tagged
    # unreduced form: 409600 - 819000 = -409400, /200 = -2047
    # wrap term: t_exp >= 2048, t = 2 < 2047 counts +100: N = -409400 + 409600 = 200
    hits = [(7, 4094, 100), (8, 2, 100)]
    assert run(hits, 4095, 8, 4) == (True, True, 1, 7, 2)
    merged = [Hit(*hit) for hit in hits]
    assert hardware_numerator(merged, 4095) == 200


def test_wrap_above_expected():
    # t_exp = 1, M = 8, K = 4
    # d(4094) = -3 (A = 30), d(4) = +3 (A = 10); tie on |d| = 3, the newer (t = 4) seeds
    # S = 40, N = -90 + 30 = -60, D = -60 / 40 = -1.5, towards zero -1
    # wrap term: t_exp < 2048, t = 4094 > 2048 counts -30:
    # 122860 - 40 - 4096 * 30 = -60
    hits = [(20, 4094, 30), (21, 4, 10)]
    assert run(hits, 1, 8, 4) == (True, True, -1, 21, 2)
    assert hardware_numerator([Hit(*hit) for hit in hits], 1) == -60


def test_review_r3_zero_amplitude_alone():
    # one hit with A = 0 at d = +3: S = 0, so D is the seed's d = 3, tagged with K = 4
    assert run([(5, 1003, 0)], 1000, 8, 4) == (True, True, 3, 5, 1)
    # d = +6 is marked (M = 8) but fails K = 4
    assert run([(5, 1006, 0)], 1000, 8, 4) == (False, True, 6, 5, 1)


def test_zero_amplitude_seed_with_neighbour():
    # seed pad 10 (A = 0, d = +1), pad 11 (A = 50, d = +6) merges
    # S = 50, N = 300, D = 6, not tagged with K = 4
    assert run([(10, 1001, 0), (11, 1006, 50)], 1000, 8, 4) == (False, True, 6, 10, 2)


def test_zero_amplitude_pair():
    # both A = 0: seed d = -2 (|d| smaller), S = 0, D = -2, tagged
    assert run([(10, 998, 0), (11, 1005, 0)], 1000, 8, 4) == (True, True, -2, 10, 2)


def test_review_s2_group_b_tagged():
    # M = 50, K = 10; group A: pads 100 (d 0, A 10) and 101 (d +40, A 1000), D = 40000 / 1010 = 39, fails
    # group B: seed pad 200 (d +2, A 1000) alone, D = +2, passes and is kept
    hits = [(100, 500, 10), (101, 540, 1000), (200, 502, 1000)]
    assert run(hits, 500, 50, 10) == (True, True, 2, 200, 1)
    group_a, group_b = groups(hits, 500, 50, 10)
    assert (group_a.difference, group_a.passes, group_a.count) == (39, False, 2)
    assert (group_b.difference, group_b.passes, group_b.seed_pad) == (2, True, 200)


def test_no_marked_entry():
    # pad 300 is outside the pad window, pad 120 outside M: no group, every field 0
    hits = [(300, 500, 100), (120, 560, 100)]
    assert run(hits, 500, 50, 10, pad_low=100, pad_high=200) == (False, False, 0, 0, 0)
    assert groups(hits, 500, 50, 10, pad_low=100, pad_high=200) == (None, None)


def test_marked_only_in_group_a_pads():
    # 99, 100 and 101 are all group A's pads, so there is no group B
    # S = 1015, N = -15 + 0 + 40000 = 39985, D = 39
    hits = [(100, 500, 10), (101, 540, 1000), (99, 497, 5)]
    assert run(hits, 500, 50, 10) == (False, True, 39, 100, 3)
    assert groups(hits, 500, 50, 10)[1] is None


def test_no_group_b_widest_final_cut():
    # with K = 255 and no group B, nothing can displace group A
    # S = 20, N = 2000 + 2550 = 4550, D = 227
    hits = [(100, 700, 10), (101, 755, 10)]
    assert run(hits, 500, 255, 255) == (True, True, 227, 100, 2)
    assert groups(hits, 500, 255, 255)[1] is None
    # a single entry at the cut itself
    assert run([(100, 245, 7)], 500, 255, 255) == (True, True, -255, 100, 1)


def test_zero_sum_in_group_a_only():
    # group A: pads 100 (d +2) and 101 (d +40), both A = 0, so D_A = +2 from seed A
    # group B: pad 200 (d +3, A 100), D_B = +3; both pass, |D_A| < |D_B|
    hits = [(100, 502, 0), (101, 540, 0), (200, 503, 100)]
    assert run(hits, 500, 50, 10) == (True, True, 2, 100, 2)


def test_zero_sum_in_group_b_only():
    # group A: 100 (d +1, A 10) and 101 (d +40, A 1000), D = 40010 / 1010 = 39, fails
    # group B: 200 (d -3) and 201 (d +30), both A = 0, so D_B = -3 from seed B
    hits = [(100, 501, 10), (101, 540, 1000), (200, 497, 0), (201, 530, 0)]
    assert run(hits, 500, 50, 10) == (True, True, -3, 200, 2)


def test_equal_difference_group_a_wins():
    # |d| = 4 twice: the newer hit seeds group A, the other seeds group B,
    # both pass with |D| = 4 and group A is kept
    assert run([(100, 504, 100), (200, 496, 100)], 500, 50, 10) == (True, True, -4, 200, 1)
    assert run([(200, 496, 100), (100, 504, 100)], 500, 50, 10) == (True, True, 4, 100, 1)


def test_adjacent_pad_never_seeds_group_b():
    # seed A pad 100; pad 101 (d +1) is one of its pads, so seed B is pad 102 (d -5)
    # A: 99 (d +20, A 1000), 100 (d 0, A 10), 101 (d +1, A 10): S = 1020, N = 20010, D = 19, fails
    # B: 101 and 102: S = 1010, N = 10 - 5000 = -4990, D = -4, passes
    hits = [(99, 520, 1000), (100, 500, 10), (101, 501, 10), (102, 495, 1000)]
    assert run(hits, 500, 50, 10) == (True, True, -4, 102, 2)


def test_seed_b_two_pads_away_shares_an_entry():
    # A: 100 (d 0, A 10), 101 (d +8, A 100): S = 110, N = 800, D = 7, passes
    # B: seed 102 (d +1, A 1000) with 101: S = 1100, N = 1800, D = 1, passes and is smaller
    hits = [(100, 500, 10), (101, 508, 100), (102, 501, 1000)]
    assert run(hits, 500, 50, 10) == (True, True, 1, 102, 2)


def test_seed_b_two_pads_away_both_fail():
    # A: 100 and 101: S = 1010, N = 30000, D = 29; B: 101 and 102: S = 2000, N = 31000, D = 15
    hits = [(100, 500, 10), (101, 530, 1000), (102, 501, 1000)]
    assert run(hits, 500, 50, 10) == (False, True, 29, 100, 2)
    group_a, group_b = groups(hits, 500, 50, 10)
    assert (group_b.seed_pad, group_b.difference, group_b.count) == (102, 15, 2)


def test_pads_do_not_wrap():
    # pad 0 seeds A; pad 1023 is not beside it, so it seeds B; A is kept with D = 0
    assert run([(1023, 503, 100), (0, 500, 100)], 500, 50, 10) == (True, True, 0, 0, 1)
    # pad 1023 seeds A and fails with 1022; pad 0 seeds B and passes
    # A: S = 1010, N = 10 + 40000, D = 39
    hits = [(1022, 540, 1000), (1023, 501, 10), (0, 502, 100)]
    assert run(hits, 500, 50, 10) == (True, True, 2, 0, 1)


def test_wrap_in_group_b_only():
    # t_exp = 4090 (upper half): A 100 (d 0, A 10), 101 (d -40, A 1000), D = -39, fails
    # B: pad 200 at t = 2, d = +8, wraps and counts +A in the numerator
    hits = [(100, 4090, 10), (101, 4050, 1000), (200, 2, 1000)]
    assert run(hits, 4090, 50, 10) == (True, True, 8, 200, 1)
    assert hardware_numerator([Hit(200, 2, 1000)], 4090) == 8000
    # t_exp = 3 (lower half): A 100 (d 0, A 10), 101 (d +40, A 1000), D = 39, fails
    # B: pad 200 at t = 4093, d = -6, wraps and counts -A
    hits = [(100, 3, 10), (101, 43, 1000), (200, 4093, 1000)]
    assert run(hits, 3, 50, 10) == (True, True, -6, 200, 1)
    assert hardware_numerator([Hit(200, 4093, 1000)], 3) == -6000


def test_wrap_in_group_a_only():
    # t_exp = 4090: A 100 at t = 4094 (d +4) and 101 at t = 2 (d +8, wrapped), A 100 each: D = 6
    # B: pad 200 at t = 4060 (d -30), fails
    hits = [(100, 4094, 100), (101, 2, 100), (200, 4060, 100)]
    assert run(hits, 4090, 50, 10) == (True, True, 6, 100, 2)


def test_two_groups_bound():
    # A: 100, 101, D = 39; B: seed 200 (d +1) with 201, D = 39; a third group at pad 300 (d +2)
    # would pass, but only two groups are evaluated
    hits = [(100, 500, 10), (101, 540, 1000), (200, 501, 10), (201, 540, 1000), (300, 502, 1000)]
    assert run(hits, 500, 50, 10) == (False, True, 39, 100, 2)
    assert groups(hits, 500, 50, 10)[1].seed_pad == 200


def test_seed_b_tie_newest_wins():
    # seed A pad 100; pads 200 and 300 tie at |d| = 3 for seed B, the newer one wins
    # A fails with 101; B passes alone
    hits = [(100, 500, 10), (101, 540, 1000), (300, 497, 50), (200, 503, 50)]
    assert run(hits, 500, 50, 10) == (True, True, 3, 200, 1)
    hits = [(100, 500, 10), (101, 540, 1000), (200, 503, 50), (300, 497, 50)]
    assert run(hits, 500, 50, 10) == (True, True, -3, 300, 1)


def test_review_r2a_divisor_per_group():
    # the cluster two cycles behind the review case: one hit d = +5, A = 10, with K = 4 it fails
    assert run([(300, 505, 10)], 500, 50, 4) == (False, True, 5, 300, 1)
    # the review case under K = 4 is still tagged by group B
    assert run([(100, 500, 10), (101, 540, 1000), (200, 502, 1000)], 500, 50, 4) == (True, True, 2, 200, 1)


def test_review_r2b_group_a_result_held():
    # the review case keeps group B; the cluster two cycles later has one hit at d = 0
    assert run([(100, 500, 10), (101, 540, 1000), (200, 502, 1000)], 500, 50, 10) == (True, True, 2, 200, 1)
    assert run([(400, 800, 300)], 800, 50, 10) == (True, True, 0, 400, 1)


def test_review_r2c_expected_time_per_group():
    # t_exp = 4090: 100 (t 4090, A 10), 101 (t 4050, A 1000) fail at -39; 200 (t 2, A 1000) wraps, D = +8
    hits = [(100, 4090, 10), (101, 4050, 1000), (200, 2, 1000)]
    assert run(hits, 4090, 50, 10) == (True, True, 8, 200, 1)


def test_review_r2d_full_marks_for_group_b():
    # A: 100 (d 0, A 10), 101 (d +8, A 1000): S = 1010, N = 8000, D = 7, fails K = 3
    # B: seed 102 (d +1, A 1000) with 101: S = 2000, N = 9000, D = 4, fails
    # merging 102 alone would give D = 1 and a wrong tag
    hits = [(100, 500, 10), (101, 508, 1000), (102, 501, 1000)]
    assert run(hits, 500, 50, 3) == (False, True, 7, 100, 2)
    assert groups(hits, 500, 50, 3)[1].difference == 4


def test_seed_tie_newest_wins():
    # pad 20 at d = -2 (older), pad 30 at d = +2 (newer): pad 30 seeds alone, D = 2
    assert run([(20, 298, 40), (30, 302, 40)], 300, 8, 4) == (True, True, 2, 30, 1)
    # swapped arrival order: pad 20 seeds
    assert run([(30, 302, 40), (20, 298, 40)], 300, 8, 4) == (True, True, -2, 20, 1)


def test_no_match():
    # pad 61 is above pad_hi = 60; pad 50 at d = 9 exceeds M = 8
    result = run([(61, 300, 40), (50, 309, 40)], 300, 8, 4, pad_low=40, pad_high=60)
    assert result == (False, False, 0, 0, 0)


def test_pad_window_and_cut_edges():
    # pad_lo = 40 at d = -8 and pad_hi = 41 at d = +8 are both marked with M = 8
    # the older one (pad 40) seeds on the tie, pad 41 merges: S = 20, N = 0, D = 0
    assert run([(40, 292, 10), (41, 308, 10)], 300, 8, 4, pad_low=40, pad_high=41) == \
        (True, True, 0, 41, 2)
    # pad 39 and pad 42 lie just outside
    assert run([(39, 300, 10), (42, 300, 10)], 300, 8, 4, pad_low=40, pad_high=41) == \
        (False, False, 0, 0, 0)


def test_merge_neighbours_only():
    # seed pad 40 (d = 0), pads 39 and 41 merge, 38 and 42 are marked but not merged
    # merged: A = 10 d = 0, A = 10 d = +2, A = 20 d = -3: S = 40, N = 20 - 60 = -40, D = -1
    # group B (seed 42, the newer of d = +8) holds 41 and 42: S = 520, N = 3940, D = 7, fails
    hits = [(38, 308, 500), (39, 302, 10), (40, 300, 10), (41, 297, 20), (42, 308, 500)]
    assert run(hits, 300, 8, 4) == (True, True, -1, 40, 3)
    # with 38 at d = 0 group B (38, 39) gives D = 20 / 510 = 0 and is kept
    hits = [(38, 300, 500), (39, 302, 10), (40, 300, 10), (41, 297, 20), (42, 301, 500)]
    assert run(hits, 300, 8, 4) == (True, True, 0, 38, 2)


def test_rounding_towards_zero():
    # d = -4 and -3, S = 2, N = -7: D = -3, tagged with K = 3
    assert run([(5, 96, 1), (5, 97, 1)], 100, 8, 3) == (True, True, -3, 5, 2)
    # d = +4 and +3, N = +7: D = +3, not tagged with K = 2
    assert run([(5, 104, 1), (5, 103, 1)], 100, 8, 2) == (False, True, 3, 5, 2)


def test_calibration_correction():
    # O = 100, W = 32, A[13:6] = 1: walk = 32 * 254 >> 6 = 127, t = 1000 - 100 - 127 = 773
    assert corrected_time(1000, 0x40, make_record(100, 32)) == 773
    # full-scale amplitude: no walk
    assert corrected_time(1000, 0x3FFF, make_record(100, 63)) == 900
    # A = 0, W = 63: walk = 63 * 255 >> 6 = 251, the largest
    assert corrected_time(1000, 0, make_record(0, 63)) == 749
    # offset past zero wraps: 10 - 20 = 4086
    assert corrected_time(10, 0x3FFF, make_record(20, 0)) == 4086


def test_tag_packing():
    tag = Tag(tagged=True, matched=True, tile=5, region=0xA5, cluster_id=0x1234,
              difference=-3, seed_pad=0x155, count=7)
    word = pack_tag(tag)
    # 1 1 101 | 10100101 | 0x1234 | 0xFFD | 0x155 | 000111 | 0000000
    assert word == (1 << 63) | (1 << 62) | (5 << 59) | (0xA5 << 51) | (0x1234 << 35) \
        | (0xFFD << 23) | (0x155 << 13) | (7 << 7)
    assert word & 0x7F == 0
    assert unpack_tag(word) == tag


def test_window_depth():
    # WINDOW_DEPTH hits keep the oldest, the only one that matches; one more pushes it out
    tagger = Tagger()
    tagger.write(CONTROL, 1)
    tagger.write(calibration_address(0, 0, 0), 0)
    tagger.write(calibration_address(0, 0, 1), 0)
    tagger.write(calibration_address(0, 255, 0), 0)
    tagger.write(calibration_address(0, 255, 1), 0)
    tagger.write(table_address(0, 1), pack_table(0, 3, 100))
    tagger.write(CONTROL, 0)
    tagger.set_vertex(0x7000)
    tagger.hit(0, pack_hit(2, 100, 0x3FFF))
    for _ in range(WINDOW_DEPTH - 1):
        tagger.hit(0, pack_hit(1023, 0, 0))
    tag = unpack_tag(tagger.cluster(0, pack_cluster(1, 0xBEEF)))
    assert tag.matched and tag.seed_pad == 2 and tag.count == 1
    tagger.hit(0, pack_hit(1023, 0, 0))
    tag = unpack_tag(tagger.cluster(0, pack_cluster(1, 0xBEEF)))
    assert not tag.matched


def test_vertex_uses_low_bits():
    # vertex 0x7FF0: low 12 bits 0xFF0 = 4080, F = 20: t_exp = 4100 mod 4096 = 4
    tagger = Tagger()
    tagger.write(CONTROL, 1)
    tagger.write(calibration_address(3, 1, 0), 0)
    tagger.write(calibration_address(3, 1, 1), 0)
    tagger.write(table_address(3, 9), pack_table(4, 4, 20))
    tagger.write(CONTROL, 0)
    tagger.set_vertex(0x7FF0)
    tagger.hit(3, pack_hit(4, 6, 0x3FFF))
    tag = unpack_tag(tagger.cluster(3, pack_cluster(9, 1)))
    assert (tag.tagged, tag.difference, tag.tile, tag.region) == (True, 2, 3, 9)


def test_register_map():
    tagger = Tagger()
    assert tagger.read(CONTROL) == (OKAY, 0)
    assert tagger.read(MATCH_CUT) == (OKAY, 16)
    assert tagger.read(FINAL_CUT) == (OKAY, 4)
    assert tagger.read(STATUS) == (OKAY, 0)
    # reserved bits
    assert tagger.write(MATCH_CUT, 0xFFFFFF21) == OKAY
    assert tagger.read(MATCH_CUT) == (OKAY, 0x21)
    # strobes
    assert tagger.write(FINAL_CUT, 9, strobe=0x7) == SLVERR
    assert tagger.read(FINAL_CUT) == (OKAY, 4)
    # unmapped
    assert tagger.write(0x00014, 1) == DECERR
    assert tagger.read(0x00014) == (DECERR, 0)
    assert tagger.read(0x14000)[0] == DECERR
    assert tagger.read(0x21000)[0] == DECERR
    # table accesses with LOAD clear
    assert tagger.write(table_address(2, 3), 0x12345678) == SLVERR
    assert tagger.read(calibration_address(1, 0, 1))[0] == SLVERR
    assert tagger.write(CONTROL, 1) == OKAY
    assert tagger.read(STATUS) == (OKAY, 1)
    assert tagger.write(table_address(2, 3), 0x12345678) == OKAY
    assert tagger.read(table_address(2, 3)) == (OKAY, 0x12345678)
    assert tagger.write(table_address(2, 4), 0x1, strobe=0xE) == SLVERR
    assert tagger.read(table_address(2, 4)) == (OKAY, None)


def test_staging_register():
    tagger = Tagger()
    tagger.write(CONTROL, 1)
    assert tagger.write(calibration_address(2, 7, 0), 0xAAAA5555) == OKAY
    # the lower half alone leaves the SRAM word untouched
    assert tagger.read(calibration_address(2, 7, 0)) == (OKAY, None)
    # LOAD does not clear the staged half
    tagger.write(CONTROL, 0)
    tagger.write(CONTROL, 1)
    assert tagger.write(calibration_address(2, 7, 1), 0x01234567) == OKAY
    assert tagger.read(calibration_address(2, 7, 0)) == (OKAY, 0xAAAA5555)
    assert tagger.read(calibration_address(2, 7, 1)) == (OKAY, 0x01234567)
    # the AXI reset clears it (and LOAD)
    tagger.axi_reset()
    tagger.write(CONTROL, 1)
    tagger.write(calibration_address(2, 8, 1), 0x89ABCDEF)
    assert tagger.read(calibration_address(2, 8, 0)) == (OKAY, 0)


def test_hits_dropped_while_loading():
    tagger = Tagger()
    tagger.write(CONTROL, 1)
    tagger.write(calibration_address(0, 0, 1), 0)
    assert not tagger.hit(0, pack_hit(0, 0, 0))
    with pytest.raises(ValueError):
        tagger.cluster(0, pack_cluster(0, 0))


def test_oldest_entry_alone_in_group_b():
    # the oldest compared hit is group B's only member; one hit more pushes it out
    tagger = Tagger()
    tagger.write(CONTROL, 1)
    for word in (25, 50, 255):
        tagger.write(calibration_address(2, word, 0), 0)
        tagger.write(calibration_address(2, word, 1), 0)
    tagger.write(table_address(2, 4), pack_table(90, 210, 500))
    tagger.write(MATCH_CUT, 50)
    tagger.write(FINAL_CUT, 10)
    tagger.write(CONTROL, 0)
    tagger.set_vertex(0)
    tagger.hit(2, pack_hit(200, 502, 1000))
    tagger.hit(2, pack_hit(100, 500, 10))
    tagger.hit(2, pack_hit(101, 540, 1000))
    for _ in range(WINDOW_DEPTH - 3):
        tagger.hit(2, pack_hit(1023, 0, 0))
    tag = unpack_tag(tagger.cluster(2, pack_cluster(4, 0x0B0B)))
    assert (tag.tagged, tag.difference, tag.seed_pad, tag.count) == (True, 2, 200, 1)
    tagger.hit(2, pack_hit(1023, 0, 0))
    tag = unpack_tag(tagger.cluster(2, pack_cluster(4, 0x0B0B)))
    assert (tag.tagged, tag.difference, tag.seed_pad, tag.count) == (False, 39, 100, 2)


# lane enable
# every lane calibrated with zero records on pads 0 to 63, so the corrected time is the
# hit's time; region 1 of every table covers those pads with F = 100, and the vertex is 0
EXPECTED_TIME = 100


def lane_tagger():
    tagger = Tagger()
    tagger.write(CONTROL, 1)
    for lane in range(TILES):
        for word in range(16):
            tagger.write(calibration_address(lane, word, 0), 0)
            tagger.write(calibration_address(lane, word, 1), 0)
    for column in range(4):
        tagger.write(table_address(column, 1), pack_table(0, 63, EXPECTED_TIME))
    tagger.write(CONTROL, 0)
    return tagger


def near_hit(pad, difference=5, amplitude=1000):
    return pack_hit(pad, EXPECTED_TIME + difference, amplitude)


def fill(tagger, lanes, count=WINDOW_DEPTH):
    for index in range(count):
        tagger.step(hits={lane: near_hit(index % 60 + 2) for lane in lanes})


def probe(tile):
    return pack_cluster(1, 0x1000 + tile)


def test_lane_enable_register():
    tagger = Tagger()
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xFF)
    assert tagger.write(LANE_ENABLE, 0xFFFFFF5A) == OKAY
    assert tagger.read(LANE_ENABLE) == (OKAY, 0x5A)
    for strobe in (0x7, 0xE, 0x1, 0x0):
        assert tagger.write(LANE_ENABLE, 0xFF, strobe=strobe) == SLVERR
    assert tagger.read(LANE_ENABLE) == (OKAY, 0x5A)
    assert tagger.write(0x00014, 0xFF) == DECERR
    assert tagger.read(0x00014) == (DECERR, 0)
    assert tagger.read(0x0FFFC) == (DECERR, 0)
    # a register access, so LOAD does not refuse it
    assert tagger.write(CONTROL, 1) == OKAY
    assert tagger.write(LANE_ENABLE, 0xC3) == OKAY
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xC3)
    tagger.core_reset()
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xC3)
    tagger.axi_reset()
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xFF)


def accepted_edges(tagger, lane, count):
    edges = []
    for _ in range(count):
        if lane in tagger.step(hits={lane: near_hit(3)})[0]:
            edges.append(tagger.edge)
    return edges


def test_disable_takes_effect_at_h_plus_3():
    tagger = lane_tagger()
    handshake = tagger.edge + 1
    assert tagger.write(LANE_ENABLE, 0xFB, handshake=handshake) == OKAY
    assert accepted_edges(tagger, 2, 6) == [handshake, handshake + 1, handshake + 2]
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xFB)


def test_register_held_from_h_plus_2():
    tagger = lane_tagger()
    handshake = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0x7F, handshake=handshake)
    tagger.idle(2)
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xFF)
    tagger.idle(1)
    assert tagger.read(LANE_ENABLE) == (OKAY, 0x7F)


def test_enable_takes_effect_at_h_plus_3():
    tagger = lane_tagger()
    tagger.write(LANE_ENABLE, 0xFB)
    handshake = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xFF, handshake=handshake)
    assert accepted_edges(tagger, 2, 6) == [handshake + 3, handshake + 4, handshake + 5]
    assert not tagger.lanes.pending


def flush_trace(tagger, edges, lanes=range(TILES)):
    """cluster_ready hold and tile reset register after each of the next edges."""
    hold = {lane: [] for lane in lanes}
    reset = {lane: [] for lane in lanes}
    for _ in range(edges):
        tagger.step()
        for lane in lanes:
            if (tagger.lanes.hold >> lane) & 1:
                hold[lane].append(tagger.edge)
            if (tagger.lanes.tile_reset >> lane) & 1:
                reset[lane].append(tagger.edge)
    return hold, reset


def test_review_e1_flush_edges():
    tagger = lane_tagger()
    handshake = tagger.edge + 1
    start = handshake + 3
    tagger.write(LANE_ENABLE, 0xDF, handshake=handshake)
    hold, reset = flush_trace(tagger, 40)
    assert hold[5] == list(range(start, start + 22))
    assert reset[5] == [start + 19, start + 20]
    assert all(not hold[lane] and not reset[lane] for lane in range(TILES) if lane != 5)


def test_review_e1_cluster_at_e_is_the_last():
    # the hit at E-1 is the last one accepted and seeds the cluster accepted at E;
    # clusters after it wait for E+22 and find an empty window
    tagger = lane_tagger()
    fill(tagger, [5])
    handshake = tagger.edge + 1
    start = handshake + 3
    tagger.write(LANE_ENABLE, 0xDF, handshake=handshake)
    tagger.step(hits={5: near_hit(9)})
    tagger.step(hits={5: near_hit(9)})
    assert 5 in tagger.step(hits={5: near_hit(40, 0)})[0]
    assert tagger.edge == start - 1
    accepted, tags = tagger.step(hits={5: near_hit(41, 0)}, clusters={5: probe(5)})
    assert 5 not in accepted
    tag = unpack_tag(tags[5])
    assert tag.tagged and tag.seed_pad == 40
    for _ in range(22):
        with pytest.raises(ValueError):
            tagger.step(hits={5: near_hit(3)}, clusters={5: probe(5)})
    assert tagger.edge == start + 22
    tag = unpack_tag(tagger.cluster(5, probe(5)))
    assert (tag.tagged, tag.matched, tag.difference, tag.seed_pad, tag.count) == (False, False, 0, 0, 0)
    assert (tag.tile, tag.region, tag.cluster_id) == (5, 1, 0x1005)


def test_review_e1_transaction_level():
    # a full window of matching hits, the lane disabled: every later cluster is unmatched,
    # and hits accepted after the lane is enabled again match
    tagger = lane_tagger()
    fill(tagger, [2])
    assert unpack_tag(tagger.cluster(2, probe(2))).matched
    tagger.write(LANE_ENABLE, 0xFB)
    fill(tagger, [2])
    for _ in range(3):
        assert not unpack_tag(tagger.cluster(2, probe(2))).matched
    tagger.write(LANE_ENABLE, 0xFF)
    assert tagger.hit(2, near_hit(30, 1))
    tag = unpack_tag(tagger.cluster(2, probe(2)))
    assert (tag.tagged, tag.seed_pad, tag.count, tag.difference) == (True, 30, 1, 1)


def test_other_lanes_unaffected_by_a_flush():
    tagger = lane_tagger()
    fill(tagger, range(TILES))
    tagger.write(LANE_ENABLE, 0xEF, handshake=tagger.edge + 1)
    for _ in range(30):
        accepted, tags = tagger.step(hits={lane: near_hit(7) for lane in range(TILES)},
                                     clusters={tile: probe(tile) for tile in range(TILES) if tile != 4})
        assert all(unpack_tag(word).matched for word in tags.values())
    assert accepted == set(range(TILES)) - {4}


def test_several_lanes_flush_together():
    tagger = lane_tagger()
    fill(tagger, range(TILES))
    handshake = tagger.edge + 1
    start = handshake + 3
    tagger.write(LANE_ENABLE, 0x5A, handshake=handshake)
    hold, reset = flush_trace(tagger, 40)
    for lane in range(TILES):
        if lane in (0, 2, 5, 7):
            assert hold[lane] == list(range(start, start + 22))
            assert reset[lane] == [start + 19, start + 20]
        else:
            assert not hold[lane] and not reset[lane]
    for tile in range(TILES):
        assert unpack_tag(tagger.cluster(tile, probe(tile))).matched == (tile in (1, 3, 4, 6))


def test_restart_before_the_reset_began():
    # lane 1 off at E1, lane 6 off at E2 = E1+10: both end together
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xFD, handshake=first)
    tagger.write(LANE_ENABLE, 0xBD, handshake=first + 10)
    hold, reset = flush_trace(tagger, 60, lanes=[1, 6])
    start, restart = first + 3, first + 13
    assert hold[1] == list(range(start, restart + 22))
    assert hold[6] == list(range(restart, restart + 22))
    assert reset[1] == reset[6] == [restart + 19, restart + 20]


def test_restart_after_the_reset_began():
    # lane 1 off at E1, lane 6 off at E2 = E1+20: tile 1 stays in reset without a break
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xFD, handshake=first)
    tagger.write(LANE_ENABLE, 0xBD, handshake=first + 20)
    hold, reset = flush_trace(tagger, 70, lanes=[1, 6])
    start, restart = first + 3, first + 23
    assert hold[1] == list(range(start, restart + 22))
    assert reset[1] == list(range(start + 19, restart + 21))
    assert reset[6] == [restart + 19, restart + 20]


def test_writing_the_current_value():
    tagger = lane_tagger()
    tagger.write(LANE_ENABLE, 0xFF, handshake=tagger.edge + 1)
    hold, reset = flush_trace(tagger, 30)
    assert not any(hold.values()) and not any(reset.values())
    tagger.write(LANE_ENABLE, 0xF7)
    tagger.write(LANE_ENABLE, 0xF7, handshake=tagger.edge + 1)
    hold, reset = flush_trace(tagger, 30)
    assert not any(hold.values()) and not any(reset.values())


def test_enable_during_own_flush():
    # hits of the lane are accepted from the enable's E3; those that reach the tile
    # (three edges later) before its reset ends at E+21 are cleared
    tagger = lane_tagger()
    fill(tagger, [3])
    first = tagger.edge + 1
    start = first + 3
    tagger.write(LANE_ENABLE, 0xF7, handshake=first)
    tagger.write(LANE_ENABLE, 0xFF, handshake=first + 8)
    accepted = []
    for index in range(30):
        if 3 in tagger.step(hits={3: near_hit(index + 2, 1)})[0]:
            accepted.append(tagger.edge)
    assert accepted == [first, first + 1, first + 2] + list(range(start + 8, tagger.edge + 1))
    assert list(tagger.tiles[3].edges) == list(range(start + 19, tagger.edge + 1))
    assert (tagger.lanes.hold >> 3) & 1 == 0
    tag = unpack_tag(tagger.cluster(3, probe(3)))
    assert tag.matched and tag.count >= 1


def test_enable_during_flush_hold_unchanged():
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xF7, handshake=first)
    tagger.write(LANE_ENABLE, 0xFF, handshake=first + 8)
    hold, reset = flush_trace(tagger, 40, lanes=[3])
    assert hold[3] == list(range(first + 3, first + 25))
    assert reset[3] == [first + 22, first + 23]


def test_core_reset_ends_a_flush():
    tagger = lane_tagger()
    fill(tagger, [4])
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xEF, handshake=first)
    tagger.idle(8)
    assert (tagger.lanes.hold >> 4) & 1
    for _ in range(16):
        tagger.step(hits={4: near_hit(5)}, core_reset=True)
    assert tagger.lanes.hold == 0 and tagger.lanes.tile_reset == 0
    # no flush starts for the lane that is still disabled, and its hits stay dropped
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xEF)
    assert 4 not in tagger.step(hits={4: near_hit(5)})[0]
    assert not unpack_tag(tagger.cluster(4, probe(4))).matched
    hold, reset = flush_trace(tagger, 30)
    assert not any(hold.values()) and not any(reset.values())


def test_core_reset_between_handshake_and_effect():
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xEF, handshake=first)
    tagger.step()
    for _ in range(16):
        tagger.step(core_reset=True)
    hold, reset = flush_trace(tagger, 30)
    assert not any(hold.values()) and not any(reset.values())
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xEF)


def test_axi_reset_during_a_flush():
    # the register is 0xFF from the reset's AXI edge and the lane takes hits from the
    # next edge; the flush runs on, and its tile reset clears the hits that reach the tile first
    tagger = lane_tagger()
    first = tagger.edge + 1
    start = first + 3
    tagger.write(LANE_ENABLE, 0xBF, handshake=first)
    tagger.idle(3)
    accepted, _ = tagger.step(hits={6: near_hit(2)}, axi_reset=True)
    assert tagger.edge == start and not accepted
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xFF)
    assert tagger.match_cut == 16
    edges = accepted_edges(tagger, 6, 30)
    assert edges == list(range(start + 1, tagger.edge + 1))
    assert list(tagger.tiles[6].edges) == list(range(start + 19, tagger.edge + 1))
    assert tagger.lanes.hold == 0


def test_axi_reset_starts_no_flush():
    tagger = lane_tagger()
    tagger.write(LANE_ENABLE, 0x00)
    tagger.step(axi_reset=True)
    hold, reset = flush_trace(tagger, 30)
    assert not any(hold.values()) and not any(reset.values())
    assert accepted_edges(tagger, 0, 1) == [tagger.edge]


def test_flush_runs_through_load():
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xFE, handshake=first)
    tagger.idle(5)
    tagger.write(CONTROL, 1)
    hold, reset = flush_trace(tagger, 30, lanes=[0])
    assert hold[0] == list(range(first + 5, first + 25))
    assert reset[0] == [first + 22, first + 23]
    assert not tagger.cluster_ready(1)
    tagger.write(CONTROL, 0)
    assert tagger.cluster_ready(0) and tagger.cluster_ready(1)


# flush status, release 1.4
def status_read(tagger, handshake):
    """STATUS as a read whose address handshake completes at the given core edge returns it."""
    assert tagger.edge < handshake + READ_SAMPLE - 1
    while tagger.edge < handshake + READ_SAMPLE - 1:
        tagger.step()
    return tagger.read(STATUS)


def flush_active_trace(tagger, edges):
    """Edges after which FLUSH_ACTIVE is held."""
    active = []
    for _ in range(edges):
        tagger.step()
        if tagger.lanes.flush_active:
            active.append(tagger.edge)
    return active


def test_idcode():
    assert IDCODE == 0x2E670001
    assert (IDCODE >> 28, (IDCODE >> 12) & 0xFFFF, (IDCODE >> 1) & 0x7FF, IDCODE & 1) == (2, 0xE670, 0, 1)


def test_flush_active_edges():
    tagger = lane_tagger()
    handshake = tagger.edge + 1
    start = handshake + 3
    tagger.write(LANE_ENABLE, 0xDF, handshake=handshake)
    assert flush_active_trace(tagger, 40) == list(range(start, start + 21))


def test_flush_active_reads_through_a_flush():
    # handshakes at AXI edges, which have the parity of h; E = h+3 has the other
    base = lane_tagger().edge + 8
    for offset in range(-4, 30, 2):
        tagger = lane_tagger()
        handshake = base
        start = handshake + 3
        tagger.write(LANE_ENABLE, 0xFB, handshake=handshake)
        if handshake + offset + READ_SAMPLE - 1 <= tagger.edge:
            continue
        want = 4 if start - 1 <= handshake + offset <= start + 19 else 0
        assert status_read(tagger, handshake + offset) == (OKAY, want), offset


def test_flush_active_after_the_write_response():
    # bvalid rises at h+2, so the first read after the response has its handshake at h+4
    tagger = lane_tagger()
    handshake = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0x7F, handshake=handshake)
    assert status_read(tagger, handshake + 4) == (OKAY, 4)
    assert status_read(tagger, handshake + 3 + 19) == (OKAY, 4)
    assert status_read(tagger, handshake + 3 + 21) == (OKAY, 0)


def test_flush_active_restart():
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xFD, handshake=first)
    tagger.write(LANE_ENABLE, 0xBD, handshake=first + 10)
    assert flush_active_trace(tagger, 60) == list(range(first + 3, first + 13 + 21))


def test_flush_active_enable_during_flush():
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xF7, handshake=first)
    tagger.write(LANE_ENABLE, 0xFF, handshake=first + 8)
    tagger.write(LANE_ENABLE, 0xFF, handshake=first + 12)
    assert flush_active_trace(tagger, 40) == list(range(first + 3, first + 24))


def test_flush_active_core_reset():
    # the first reset edge clears it, and no flush starts after the reset
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xEF, handshake=first)
    tagger.idle(8)
    assert tagger.read(STATUS) == (OKAY, 4)
    tagger.step(core_reset=True)
    assert tagger.read(STATUS) == (OKAY, 0)
    for _ in range(15):
        tagger.step(core_reset=True)
    assert flush_active_trace(tagger, 30) == []
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xEF)
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xEE, handshake=first)
    assert flush_active_trace(tagger, 30) == list(range(first + 3, first + 24))


def test_flush_active_axi_reset():
    tagger = lane_tagger()
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xBF, handshake=first)
    tagger.idle(5)
    tagger.step(axi_reset=True)
    assert tagger.read(LANE_ENABLE) == (OKAY, 0xFF)
    assert tagger.read(STATUS) == (OKAY, 4)
    active = flush_active_trace(tagger, 30)
    assert active == list(range(tagger.edge - 30 + 1, first + 24))


def test_flush_active_with_load_and_bist():
    tagger = lane_tagger()
    tagger.write(CONTROL, 1)
    assert tagger.read(STATUS) == (OKAY, 1)
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xFE, handshake=first)
    assert status_read(tagger, first + 2) == (OKAY, 5)
    assert status_read(tagger, first + 24) == (OKAY, 1)
    tagger.write(CONTROL, 0)
    tagger.bist_active = True
    first = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xFC, handshake=first)
    assert status_read(tagger, first + 2) == (OKAY, 6)
    assert status_read(tagger, first + 24) == (OKAY, 2)


def test_enable_after_a_read_of_zero_keeps_every_hit():
    # the lane is enabled by a write after the first STATUS read of 0: every hit that the
    # enable admits stays in the window
    tagger = lane_tagger()
    fill(tagger, [3])
    handshake = tagger.edge + 1
    tagger.write(LANE_ENABLE, 0xF7, handshake=handshake)
    read = handshake + 4
    while status_read(tagger, read) != (OKAY, 0):
        read += 8
    assert handshake + 3 + 21 <= read < handshake + 3 + 21 + 8
    enable = read + READ_SAMPLE + 4
    tagger.write(LANE_ENABLE, 0xFF, handshake=enable)
    accepted = []
    for index in range(40):
        if 3 in tagger.step(hits={3: near_hit(index % 60 + 2, 1)})[0]:
            accepted.append(tagger.edge)
    assert accepted[0] == enable + 3
    assert list(tagger.tiles[3].edges) == accepted
