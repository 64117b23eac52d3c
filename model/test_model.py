import pytest

from egt_model import (WINDOW_DEPTH, DECERR, OKAY, SLVERR, CONTROL, FINAL_CUT, MATCH_CUT, STATUS, Hit, Tag,
                       Tagger, calibration_address, corrected_time, evaluate,
                       frame_difference, hardware_numerator, make_record, pack_cluster,
                       pack_hit, pack_table, pack_tag, table_address, unpack_tag)


def run(hits, expected, match_cut, final_cut, pad_low=0, pad_high=1023):
    window = [Hit(pad, time, amplitude) for pad, time, amplitude in hits]
    return evaluate(window, pad_low, pad_high, expected, match_cut, final_cut)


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


def test_review_s2_seed_before_merge():
    # M = 50, K = 10; pad 100 d = 0 (A = 10), pad 101 d = +40 (A = 1000), pad 200 d = +2 (A = 1000)
    # seed pad 100, merge pads 100 and 101: S = 1010, N = 40000, D = 39, not tagged
    hits = [(100, 500, 10), (101, 540, 1000), (200, 502, 1000)]
    assert run(hits, 500, 50, 10) == (False, True, 39, 100, 2)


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
    hits = [(38, 300, 500), (39, 302, 10), (40, 300, 10), (41, 297, 20), (42, 301, 500)]
    assert run(hits, 300, 8, 4) == (True, True, -1, 40, 3)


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
    assert tagger.write(0x00010, 1) == DECERR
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
