from dataclasses import dataclass, field

import gf

N = 640
K = 560
T = 8
PARITY_BITS = N - K
BEAT_BITS = 32
BEATS = N // BEAT_BITS
BEAT_MASK = (1 << BEAT_BITS) - 1

# A codeword is an int whose bit i is c[i]. Its polynomial is C(x) = sum c[i] x^(639-i),
# so c[0] is the highest-degree coefficient and an error in c[i] sits at position 639 - i.


def generator_polynomial():
    result = 1
    seen = []
    for power in range(1, 2 * T, 2):
        minimal = gf.minimal_polynomial(power)
        if minimal not in seen:
            seen.append(minimal)
            result = gf.poly_mul(result, minimal)
    return result


def check_generator(generator):
    if generator.bit_length() - 1 != PARITY_BITS:
        raise ValueError(f"generator degree {generator.bit_length() - 1}, expected {PARITY_BITS}")
    for power in range(1, 2 * T + 1):
        if gf.evaluate_binary(generator, gf.alpha(power)) != 0:
            raise ValueError(f"alpha^{power} is not a root of the generator")
    if gf.poly_mod((1 << gf.ORDER) | 1, generator) != 0:
        raise ValueError("generator does not divide x^1023 + 1")


GENERATOR = generator_polynomial()
check_generator(GENERATOR)


# BIT ORDER

def reverse_bits(value, width):
    result = 0
    for n in range(width):
        if (value >> n) & 1:
            result |= 1 << (width - 1 - n)
    return result


def codeword_polynomial(codeword):
    return reverse_bits(codeword, N)


def beats(codeword):
    return [(codeword >> (BEAT_BITS * b)) & BEAT_MASK for b in range(BEATS)]


def from_beats(words):
    codeword = 0
    for b, word in enumerate(words):
        codeword |= (word & BEAT_MASK) << (BEAT_BITS * b)
    return codeword


# ENCODER

def parity(message):
    """Parity word with bit k equal to c[560 + k], for the 560 message bits c[0..559]."""
    message_polynomial = reverse_bits(message & ((1 << K) - 1), K)
    remainder = gf.poly_mod(message_polynomial << PARITY_BITS, GENERATOR)
    return reverse_bits(remainder, PARITY_BITS)


def encode(message):
    message &= (1 << K) - 1
    return message | (parity(message) << K)


def is_codeword(word):
    return (word >> K) == parity(word)


# SYNDROMES

def syndromes(word):
    """S[1..16] (S[0] unused), S_k = C(alpha^k)."""
    result = [0] * (2 * T + 1)
    for i in range(N):
        if (word >> i) & 1:
            position = N - 1 - i
            for k in range(1, 2 * T + 1):
                result[k] ^= gf.alpha(k * position)
    return result


def pack_syndromes(full):
    """{S15, S13, ..., S3, S1}, S1 in bits 9:0."""
    packed = 0
    for j in range(T):
        packed |= full[2 * j + 1] << (gf.M * j)
    return packed


def packed_syndromes(word):
    return pack_syndromes(syndromes(word))


def unpack_syndromes(packed):
    full = [0] * (2 * T + 1)
    for j in range(T):
        full[2 * j + 1] = (packed >> (gf.M * j)) & ((1 << gf.M) - 1)
    for k in range(2, 2 * T + 1, 2):
        full[k] = gf.mul(full[k // 2], full[k // 2])
    return full


# DECODER

def berlekamp_massey(full):
    """Inversionless Berlekamp-Massey for a binary code, two steps an iteration.

    Returns the locator coefficients (lowest degree first, scaled by a nonzero constant)
    and the register length L.
    """
    locator = [1]
    correction = [1]
    gamma = 1
    length = 0
    for r in range(T):
        delta = 0
        for i, coefficient in enumerate(locator):
            if 2 * r + 1 - i >= 1:
                delta ^= gf.mul(coefficient, full[2 * r + 1 - i])
        size = max(len(locator), len(correction) + 1)
        updated = [0] * size
        for i, coefficient in enumerate(locator):
            updated[i] ^= gf.mul(gamma, coefficient)
        for i, coefficient in enumerate(correction):
            updated[i + 1] ^= gf.mul(delta, coefficient)
        if delta != 0 and length <= r:
            correction = [0] + locator
            gamma = delta
            length = 2 * r + 1 - length
        else:
            correction = [0, 0] + correction
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def locator_value(locator, x):
    result = 0
    for coefficient in reversed(locator):
        result = gf.mul(result, x) ^ coefficient
    return result


def chien_search(locator):
    """Bit indices i (ascending) whose position 639 - i is a root, alpha^-(639-i)."""
    return [i for i in range(N) if locator_value(locator, gf.alpha(-(N - 1 - i))) == 0]


@dataclass
class DecodeResult:
    uncorrectable: bool
    count: int
    patches: list = field(default_factory=list)  # (beat, mask), beat ascending
    degree: int = 0


def decode_syndromes(packed):
    full = unpack_syndromes(packed)
    if not any(full):
        return DecodeResult(False, 0)
    locator, length = berlekamp_massey(full)
    if length > T:
        return DecodeResult(True, 0, degree=length)
    roots = chien_search(locator)
    if len(roots) != length:
        return DecodeResult(True, 0, degree=length)
    masks = {}
    for i in roots:
        masks[i // BEAT_BITS] = masks.get(i // BEAT_BITS, 0) | (1 << (i % BEAT_BITS))
    return DecodeResult(False, len(roots), sorted(masks.items()), length)


def apply_patches(word, patches):
    for beat, mask in patches:
        word ^= mask << (BEAT_BITS * beat)
    return word


def decode(received):
    """(corrected codeword, error count, uncorrectable flag)."""
    result = decode_syndromes(packed_syndromes(received))
    if result.uncorrectable:
        return received, 0, True
    return apply_patches(received, result.patches), result.count, False
