# Tau slice model checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tau_slice_model as model
from tau_slice_model import DEFAULT_SETTINGS, Seed, StoredTrack, Track


def stored(index, pt, eta, phi, z0=0, charge=1):
    return StoredTrack(index, pt, eta, phi, z0, charge)


def no_gather(seeds, neutral_r2):
    return [0] * len(seeds), {}, 0


def test_extrapolation_truncates_toward_minus_infinity():
    # Bin 3: KPHI 64, KZ -12; -300 * 64 / 256 = -75 and 50 * -12 / 128 = -4.69, taken as -5
    assert model.extrapolate(Track(100, -300, 60, 100, 50)) == (95, -15)

    # Bin 0: -1 * 40 / 256 = -0.16, taken as -1
    assert model.extrapolate(Track(100, -1, 20, 10, 0)) == (10, 19)


def test_extrapolation_saturates():
    assert model.extrapolate(Track(100, 0, -2000, 60, 0)) == (60, -1024)

    # Bin 7: 2047 * 48 / 128 = 767.6, so eta0 2000 reaches 2767 and stops at 1023
    assert model.extrapolate(Track(100, 0, 50, 2000, 2047)) == (1023, 50)

    # Bin 3: 16383 * 64 / 256 = 4095.75, so phi reaches 4095 and stops at 1023
    assert model.extrapolate(Track(100, 16383, 0, 100, 0)) == (100, 1023)


def test_seed_ties_keep_the_earlier_track():
    tracks = [stored(0, 50, 10, 10), stored(1, 200, 20, 20), stored(2, 200, 30, 30), stored(3, 300, 40, 40),
              stored(4, 200, 50, 50), stored(5, 64, 60, 60)]
    seeds = model.rank_seeds(tracks, 64, 3)
    assert [seed.index for seed in seeds] == [3, 1, 2]


def test_cone_edges():
    seed = Seed(0, 500, 100, 50, 0)
    assert model.in_cone(seed, stored(1, 10, 124, 82), 1600, 64)
    assert not model.in_cone(seed, stored(1, 10, 124, 83), 1600, 64)
    assert not model.in_cone(seed, stored(1, 10, 140, 51), 1600, 64)
    assert model.in_cone(seed, stored(1, 10, 355, 50), 65535, 64)
    assert not model.in_cone(seed, stored(1, 10, 356, 50), 65535, 64)
    assert model.in_cone(seed, stored(1, 10, 100, 50, z0=64), 1600, 64)
    assert not model.in_cone(seed, stored(1, 10, 100, 50, z0=-65), 1600, 64)


def test_three_prong_needs_charge_one():
    seed_track = Track(400, 0, 100, 100, 0)
    minus = Track(30, -1, 111, 110, 0)
    plus = Track(20, 0, 95, 95, 0)
    result = model.evaluate_crossing([seed_track, minus, plus], DEFAULT_SETTINGS, 8, 37, no_gather)
    assert len(result.words) == 1
    word = model.decode_candidate(result.words[0])
    assert word == {"pt_total": 450, "eta": 100, "phi": 100, "z0": 0, "three_prong": 1, "negative": 0,
                    "crossing": 5}

    # Three positive tracks, then two tracks, give no candidate
    all_plus = [seed_track, Track(30, 0, 110, 110, 0), plus]
    assert model.evaluate_crossing(all_plus, DEFAULT_SETTINGS, 8, 37, no_gather).words == ()
    assert model.evaluate_crossing([seed_track, minus], DEFAULT_SETTINGS, 8, 37, no_gather).words == ()


def test_sums_saturate():
    tracks = [Track(40000, 0, 50, 50, 0), Track(30000, -1, 56, 55, 0), Track(20000, 0, 45, 45, 0)]
    result = model.evaluate_crossing(tracks, DEFAULT_SETTINGS, 8, 0, no_gather)
    assert [model.decode_candidate(word)["pt_total"] for word in result.words] == [65535]
    assert result.totals[0] == model.LaneTotal(3, 1, 65535)


def test_neutral_window_stops_at_the_slice_edge():
    row_zero = model.encode_cluster(100, 0, 0) << 32 * 2
    rows = {0: row_zero}

    def read_row(row):
        return rows.get(row, 0)

    # Cluster of tower (0, 2) sits at eta 2, phi 34
    assert model.neutral_sum(Seed(0, 100, -8, 40, 0), read_row, 1024) == 100
    assert model.neutral_sum(Seed(0, 100, 2, 34 - 32, 0), read_row, 1024) == 0
    assert model.neutral_sum(Seed(0, 100, -20, 34, 0), read_row, 1024) == 0


def test_map_lead_rule():
    assert model.map_word_accepted(3, 4094, False)
    assert not model.map_word_accepted(4093, 4094, False)
    assert model.map_word_accepted(4094, 4094, True)
    assert not model.map_word_accepted(4094, 4094, False)
    assert model.map_word_accepted(4094 + 30 - 4096, 4094, False)
    assert not model.map_word_accepted(4094 + 31 - 4096, 4094, False)
    assert model.map_word_accepted(1234, None, False)


def test_map_with_its_last_word_at_the_start_is_in_time():
    lines = [model.StimulusLine(rst_n=0) for _ in range(10)] + [model.StimulusLine() for _ in range(250)]
    tower = model.encode_cluster(55, 2, 2)
    for row in range(16):
        line = lines[145 + row]
        line.map_valid, line.map_bx, line.map_row = 1, 5, row
        line.map_word = tower << 32 * 2 if row == 2 else 0
    start = lines[160]
    start.trk_start, start.trk_bx, start.trk_valid = 1, 5, 1
    start.trk_word0 = Track(100, 0, 40, 40, 0).encode()
    ops = [model.RegisterOp(model.OP_RELEASE, 1), model.RegisterOp(model.OP_END, 2)]
    result = model.simulate(lines, ops, 8)
    assert [record.start for record in result.records] == [160]
    assert [model.decode_candidate(word)["pt_total"] for word in result.records[0].alternatives[0]] == [155]

    # Without row 15 the slot is not complete and the neutral sum is zero
    lines[160].map_valid = 0
    result = model.simulate(lines, ops, 8)
    assert [model.decode_candidate(word)["pt_total"] for word in result.records[0].alternatives[0]] == [100]


def test_map_of_a_crossing_never_started_does_not_serve_the_crossing_32_later():
    lines = [model.StimulusLine(rst_n=0) for _ in range(10)] + [model.StimulusLine() for _ in range(250)]
    tower = model.encode_cluster(55, 2, 2)
    for row in range(16):
        line = lines[145 + row]
        line.map_valid, line.map_bx, line.map_row = 1, 5, row
        line.map_word = tower << 32 * 2 if row == 2 else 0
    start = lines[180]
    start.trk_start, start.trk_bx, start.trk_valid = 1, 37, 1
    start.trk_word0 = Track(100, 0, 40, 40, 0).encode()
    ops = [model.RegisterOp(model.OP_RELEASE, 1), model.RegisterOp(model.OP_END, 2)]

    # Slot 5 is complete, but its kept bits 11:5 are 0 and the crossing's are 1
    result = model.simulate(lines, ops, 8)
    assert [model.decode_candidate(word)["pt_total"] for word in result.records[0].alternatives[0]] == [100]

    # Without the kept bits the crossing would read the old map
    result = model.simulate(lines, ops, 8, slot_tags=False)
    assert [model.decode_candidate(word)["pt_total"] for word in result.records[0].alternatives[0]] == [155]


def test_stray_slot_takes_the_kept_bits_of_another_map():
    lines = [model.StimulusLine(rst_n=0) for _ in range(10)] + [model.StimulusLine() for _ in range(250)]
    tower = model.encode_cluster(55, 2, 2)
    for row in range(16):
        for first, bx in ((145, 5), (170, 40)):
            line = lines[first + row]
            line.map_valid, line.map_bx, line.map_row = 1, bx, row
            line.map_word = tower << 32 * 2 if row == 2 and bx == 5 else 0
    start = lines[200]
    start.trk_start, start.trk_bx, start.trk_valid = 1, 5, 1
    start.trk_word0 = Track(100, 0, 40, 40, 0).encode()
    ops = [model.RegisterOp(model.OP_RELEASE, 1), model.RegisterOp(model.OP_END, 2)]

    def pt_totals(**options):
        result = model.simulate(lines, ops, 8, **options)
        return [model.decode_candidate(word)["pt_total"] for word in result.records[0].alternatives[0]]

    # Slot 5 keeps bits 11:5 of bx 5, which are 0
    assert pt_totals() == [155]
    assert pt_totals(stray_slot=6) == [155]

    # Given the bits of the later map of bx 40, which are 1, slot 5 no longer serves crossing 5
    assert pt_totals(stray_slot=5) == [100]


def test_counter_reads_after_a_register_reset():
    lines = [model.StimulusLine(rst_n=0) for _ in range(10)] + [model.StimulusLine() for _ in range(700)]
    for cycle, bx in ((140, 1), (152, 2)):
        lines[cycle].trk_start, lines[cycle].trk_bx = 1, bx
    ops = [model.RegisterOp(model.OP_RELEASE, 1), model.RegisterOp(model.OP_RESET, 25),
           model.RegisterOp(model.OP_RELEASE, 30)]
    ops += [model.RegisterOp(model.OP_READ, cycle, model.ADDRESS["IGNORED_STARTS"]) for cycle in (32, 38, 41, 75)]
    ops.append(model.RegisterOp(model.OP_END, 80))
    result = model.simulate(lines, ops, 8)
    reads = [op for op in result.ops if op.kind == model.OP_READ]

    # Register cycles 2 and 8 after the release read 0 although the count is 1
    assert [(op.check, op.expect) for op in reads[:2]] == [(1, 0), (1, 0)]

    # Cycle 11 holds a renewed copy, but the count changed within 200 compute cycles, and cycle 45 is quiet
    assert reads[2].check == 0
    assert (reads[3].check, reads[3].expect) == (1, 1)
