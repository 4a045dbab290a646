import random

import pytest

import bch
import gf

ALL_ONES = (1 << bch.N) - 1


def random_error(rng, count):
    error = 0
    for i in rng.sample(range(bch.N), count):
        error |= 1 << i
    return error


def syndromes_by_beats(word):
    """Odd syndromes by Horner over 32-bit beats, the way the syndrome unit computes them."""
    packed = 0
    for j in range(bch.T):
        k = 2 * j + 1
        value = 0
        for beat in bch.beats(word):
            value = gf.mul(value, gf.alpha(32 * k))
            for bit in range(32):
                if (beat >> bit) & 1:
                    value ^= gf.alpha(k * (31 - bit))
        packed |= value << (10 * j)
    return packed


def test_generator_degree_and_roots():
    assert bch.GENERATOR.bit_length() - 1 == 80
    bch.check_generator(bch.GENERATOR)


@pytest.mark.parametrize("bit", [0, 1, 17, 40, 79])
def test_corrupted_generator_is_rejected(bit):
    with pytest.raises(ValueError):
        bch.check_generator(bch.GENERATOR ^ (1 << bit))


def test_zero_word_is_codeword():
    assert bch.is_codeword(0)
    assert bch.packed_syndromes(0) == 0


def test_all_ones_word_has_nonzero_syndromes():
    # An unserved read comes back as all-ones beats and must never pass as a codeword.
    assert bch.packed_syndromes(ALL_ONES) != 0
    assert not bch.is_codeword(ALL_ONES)
    assert bch.decode(ALL_ONES)[2]


def test_systematic_layout():
    rng = random.Random(1)
    for _ in range(20):
        message = rng.getrandbits(bch.K)
        codeword = bch.encode(message)
        assert codeword & ((1 << bch.K) - 1) == message
        assert gf.poly_mod(bch.codeword_polynomial(codeword), bch.GENERATOR) == 0
        assert bch.packed_syndromes(codeword) == 0


def test_single_bit_positions():
    # Error in c[i] means locator root alpha^-(639 - i), so S1 = alpha^(639 - i).
    for i in (0, 31, 32, 559, 560, 639):
        assert bch.syndromes(1 << i)[1] == gf.alpha(639 - i)
        result = bch.decode_syndromes(bch.packed_syndromes(1 << i))
        assert result.patches == [(i // 32, 1 << (i % 32))]


def test_horner_matches_definition():
    rng = random.Random(2)
    for word in [0, ALL_ONES, 1, 1 << 639] + [rng.getrandbits(bch.N) for _ in range(20)]:
        assert syndromes_by_beats(word) == bch.packed_syndromes(word)


def test_round_trip():
    rng = random.Random(3)
    for _ in range(50):
        codeword = bch.encode(rng.getrandbits(bch.K))
        assert bch.decode(codeword) == (codeword, 0, False)


@pytest.mark.parametrize("count", range(1, bch.T + 1))
def test_up_to_eight_errors_are_corrected(count):
    rng = random.Random(100 + count)
    for _ in range(60):
        codeword = bch.encode(rng.getrandbits(bch.K))
        error = random_error(rng, count)
        corrected, found, uncorrectable = bch.decode(codeword ^ error)
        assert not uncorrectable
        assert found == count
        assert corrected == codeword


def test_nine_or_more_errors_are_flagged_or_miscorrected():
    rng = random.Random(11)
    flagged = 0
    miscorrected = 0
    for count in range(9, 17):
        for _ in range(40):
            codeword = bch.encode(rng.getrandbits(bch.K))
            received = codeword ^ random_error(rng, count)
            corrected, found, uncorrectable = bch.decode(received)
            if uncorrectable:
                flagged += 1
                assert corrected == received
            else:
                miscorrected += 1
                assert corrected != codeword
                assert bch.is_codeword(corrected)
                assert bin(corrected ^ received).count("1") == found <= bch.T
    print(f"9 to 16 errors: {flagged} flagged, {miscorrected} miscorrected")
    assert flagged + miscorrected == 8 * 40
    assert flagged > miscorrected


def test_roots_outside_the_shortened_code_are_uncorrectable():
    # Positions 640..1022 exist only in the full-length code, so the Chien search finds fewer roots.
    full = [0] * 17
    for position in (3, 700):
        for k in range(1, 17):
            full[k] ^= gf.alpha(k * position)
    result = bch.decode_syndromes(bch.pack_syndromes(full))
    assert result.degree == 2
    assert result.uncorrectable



def test_word_near_another_codeword_is_miscorrected():
    rng = random.Random(12)
    codeword = bch.encode(rng.getrandbits(bch.K))
    other = bch.encode(1 << 200)
    near = random_error(rng, 5)
    received = codeword ^ other ^ near
    assert bin(other ^ near).count("1") > bch.T
    assert bch.decode(received) == (codeword ^ other, 5, False)


def test_register_length_beyond_t_is_uncorrectable():
    rng = random.Random(13)
    while True:
        packed = rng.getrandbits(80)
        if bch.berlekamp_massey(bch.unpack_syndromes(packed))[1] > bch.T:
            break
    result = bch.decode_syndromes(packed)
    assert result.uncorrectable
    assert result.degree > bch.T
