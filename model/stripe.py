from dataclasses import dataclass, field

import bch

LINES = 8
LANES = 4
HALVES = 2
STRIPE_BEATS = HALVES * bch.BEATS
WORD_MASK = bch.BEAT_MASK


def line_of(lane, half):
    return 2 * lane + half


def lane_beats(codewords, lane):
    """The 40 beats of one lane: codeword A (beats 0..19), then codeword B."""
    return bch.beats(codewords[line_of(lane, 0)]) + bch.beats(codewords[line_of(lane, 1)])


def accumulator_words(codewords):
    """Accumulator entries after both halves, per beat: ({lane1, lane0}, {lane3, lane2})."""
    lanes = [lane_beats(codewords, lane) for lane in range(LANES)]
    pair01 = []
    pair23 = []
    for b in range(bch.BEATS):
        folded = [lanes[lane][b] ^ lanes[lane][b + bch.BEATS] for lane in range(LANES)]
        pair01.append((folded[1] << 32) | folded[0])
        pair23.append((folded[3] << 32) | folded[2])
    return pair01, pair23


def fold(pair):
    return (pair >> 32) ^ (pair & WORD_MASK)


def residue(codewords):
    """Residue word per beat: the XOR of the four lane words of both halves."""
    pair01, pair23 = accumulator_words(codewords)
    return [fold(pair01[b]) ^ fold(pair23[b]) for b in range(bch.BEATS)]


def xor_all(codewords):
    result = 0
    for codeword in codewords:
        result ^= codeword
    return result


def make_stripe(data_codewords, parity_line=LINES - 1):
    """Eight lines from seven codewords, with the XOR parity on parity_line."""
    assert len(data_codewords) == LINES - 1
    lines = list(data_codewords)
    lines.insert(parity_line, xor_all(data_codewords))
    return lines


def rebuild_line(lines, lost):
    return xor_all(lines[n] for n in range(LINES) if n != lost)


# OUTCOME

@dataclass
class LineResult:
    status: str  # clean, corrected, uncorrectable, failed
    count: int
    contents: int  # buffer contents after patches


@dataclass
class Outcome:
    kind: str  # clean, corrected, rebuilt, parity_mismatch, stripe_lost, framing_error
    lines: list
    residue: list
    lost: list
    writes: list = field(default_factory=list)  # (line, codeword)


def check_lines(received, failed_die):
    lines = []
    for line, word in enumerate(received):
        if (failed_die >> line) & 1:
            lines.append(LineResult("failed", 0, word))
            continue
        corrected, count, uncorrectable = bch.decode(word)
        if uncorrectable:
            lines.append(LineResult("uncorrectable", 0, word))
        elif count:
            lines.append(LineResult("corrected", count, corrected))
        else:
            lines.append(LineResult("clean", 0, word))
    return lines


def outcome(received, failed_die=0, drift_threshold=1):
    """Stripe outcome after patches, from the eight received codewords."""
    lines = check_lines(received, failed_die)
    words = [line.contents for line in lines]
    after = residue(words)
    residue_zero = not any(after)
    lost = [n for n, line in enumerate(lines) if line.status in ("uncorrectable", "failed")]

    framing = any(
        lines[line_of(lane, 0)].status == "uncorrectable" and lines[line_of(lane, 1)].status == "uncorrectable"
        for lane in range(LANES)
    )
    if framing:
        return Outcome("framing_error", lines, after, lost)
    if len(lost) >= 2:
        return Outcome("stripe_lost", lines, after, lost)
    if not lost and not residue_zero:
        return Outcome("parity_mismatch", lines, after, lost)

    if lost:
        result = Outcome("rebuilt", lines, after, lost)
        result.writes.append((lost[0], bch.from_beats(after) ^ words[lost[0]]))
    elif any(line.status == "corrected" for line in lines):
        result = Outcome("corrected", lines, after, lost)
    else:
        result = Outcome("clean", lines, after, lost)
    for n, line in enumerate(lines):
        if line.status == "corrected" and line.count >= drift_threshold:
            result.writes.append((n, line.contents))
    return result
