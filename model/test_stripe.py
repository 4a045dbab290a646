import random

import bch
import stripe


def random_stripe(rng):
    return stripe.make_stripe([bch.encode(rng.getrandbits(bch.K)) for _ in range(7)], rng.randrange(8))


def flip(rng, word, count):
    for i in rng.sample(range(bch.N), count):
        word ^= 1 << i
    return word


def test_lane_beats_and_accumulator():
    rng = random.Random(1)
    lines = random_stripe(rng)
    beats = stripe.lane_beats(lines, 2)
    assert beats[:20] == bch.beats(lines[4])
    assert beats[20:] == bch.beats(lines[5])
    pair01, pair23 = stripe.accumulator_words(lines)
    assert pair01[3] & 0xFFFFFFFF == bch.beats(lines[0])[3] ^ bch.beats(lines[1])[3]
    assert pair23[3] >> 32 == bch.beats(lines[6])[3] ^ bch.beats(lines[7])[3]


def test_clean_stripe_has_zero_residue():
    rng = random.Random(2)
    lines = random_stripe(rng)
    assert stripe.residue(lines) == [0] * 20
    result = stripe.outcome(lines)
    assert result.kind == "clean"
    assert result.writes == []


def test_residue_is_error_of_one_line():
    rng = random.Random(3)
    lines = random_stripe(rng)
    damaged = list(lines)
    damaged[5] = flip(rng, lines[5], 12)
    assert bch.from_beats(stripe.residue(damaged)) == damaged[5] ^ lines[5]


def test_rebuild_one_failed_die():
    rng = random.Random(4)
    lines = random_stripe(rng)
    received = list(lines)
    received[2] = rng.getrandbits(bch.N)
    result = stripe.outcome(received, failed_die=1 << 2)
    assert result.kind == "rebuilt"
    assert result.writes == [(2, lines[2])]
    assert stripe.rebuild_line(received, 2) == lines[2]


def test_rebuild_uncorrectable_line_with_drift_rewrite():
    rng = random.Random(5)
    lines = random_stripe(rng)
    received = list(lines)
    received[6] = flip(rng, lines[6], 40)
    received[1] = flip(rng, lines[1], 3)
    result = stripe.outcome(received, drift_threshold=3)
    assert result.kind == "rebuilt"
    assert result.lost == [6]
    assert sorted(result.writes) == [(1, lines[1]), (6, lines[6])]


def test_corrected_with_drift_threshold():
    rng = random.Random(6)
    lines = random_stripe(rng)
    received = list(lines)
    received[0] = flip(rng, lines[0], 2)
    received[7] = flip(rng, lines[7], 5)
    result = stripe.outcome(received, drift_threshold=4)
    assert result.kind == "corrected"
    assert result.writes == [(7, lines[7])]
    assert all(bch.is_codeword(word) for _, word in result.writes)


def test_zero_die_is_parity_mismatch_without_writes():
    rng = random.Random(7)
    lines = random_stripe(rng)
    received = list(lines)
    received[3] = 0
    received[4] = flip(rng, lines[4], 1)
    result = stripe.outcome(received, drift_threshold=1)
    assert result.kind == "parity_mismatch"
    assert result.writes == []


def test_two_lost_is_stripe_lost():
    rng = random.Random(8)
    lines = random_stripe(rng)
    received = list(lines)
    received[1] = flip(rng, lines[1], 30)
    result = stripe.outcome(received, failed_die=1 << 4)
    assert result.kind == "stripe_lost"
    assert result.writes == []


def test_failed_die_and_uncorrectable_on_one_lane_is_stripe_lost():
    rng = random.Random(9)
    lines = random_stripe(rng)
    received = list(lines)
    received[3] = flip(rng, lines[3], 30)
    result = stripe.outcome(received, failed_die=1 << 2)
    assert result.kind == "stripe_lost"


def test_both_codewords_of_a_lane_uncorrectable_is_framing_error():
    rng = random.Random(10)
    lines = random_stripe(rng)
    received = list(lines)
    received[4] = flip(rng, lines[4], 30)
    received[5] = flip(rng, lines[5], 30)
    received[0] = flip(rng, lines[0], 30)
    result = stripe.outcome(received)
    assert result.kind == "framing_error"
    assert result.writes == []


def test_unserved_read_is_framing_error():
    all_ones = [(1 << bch.N) - 1] * 8
    assert stripe.outcome(all_ones).kind == "framing_error"
