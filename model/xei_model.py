#!/usr/bin/env python3
# ============================================================================
# xei_model.py : bit-exact reference model of the xei block
# ============================================================================

import argparse
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
SYMBOLS = 2048
PAIRS = 4
TAPS = 256
LANES = 80
PASSES = 16
WORDS = PAIRS * TAPS // 4
WINDOW_BASE = 0x2000


# ----------------------------------------------------------------------------
# Capture files
# ----------------------------------------------------------------------------
def pack_beat(codes, samples, n):
    tx = 0
    rx = 0
    for pair in range(PAIRS):
        tx |= (int(codes[pair][n]) & 0xF) << (4 * pair)
        rx |= (int(samples[pair][n]) & 0xFFFF) << (16 * pair)
    return (tx << 64) | rx


def unpack_beat(beat):
    codes = [(beat >> (64 + 4 * pair)) & 0xF for pair in range(PAIRS)]
    samples = []
    for pair in range(PAIRS):
        raw = (beat >> (16 * pair)) & 0xFFFF
        samples.append(raw - 0x10000 if raw & 0x8000 else raw)
    return codes, samples


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_capture(path):
    beats = read_hex(path)
    if len(beats) != SYMBOLS:
        raise ValueError(f"{path}: {len(beats)} beats, expected {SYMBOLS}")
    codes = np.zeros((PAIRS, SYMBOLS), dtype=np.int64)
    samples = np.zeros((PAIRS, SYMBOLS), dtype=np.int64)
    for n, beat in enumerate(beats):
        beat_codes, beat_samples = unpack_beat(beat)
        codes[:, n] = beat_codes
        samples[:, n] = beat_samples
    return codes, samples


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def level(codes):
    return 2 * np.asarray(codes, dtype=np.int64) - 15


def disturber(victim, response):
    return (victim + response) % PAIRS


def sums(codes, samples, victim):
    """c[d][t] = sum over n = t .. 2047 of level(x_d[n-t]) * r_v[n]."""
    received = np.asarray(samples[victim], dtype=np.int64)
    result = np.zeros((PAIRS, TAPS), dtype=np.int64)
    for pair in range(PAIRS):
        levels = level(codes[pair])
        for tap in range(TAPS):
            result[pair][tap] = int(np.dot(levels[:SYMBOLS - tap], received[tap:]))
    return result


def rounded(total, shift):
    """Shift right and round half away from zero, before the saturation.

    At shift 0 the sum passes unchanged. The form (s + h - 1) >> shift for a
    negative sum holds only for shift > 0, since it would give s - 1 there.
    """
    total = int(total)
    if shift == 0:
        return total
    if total >= 0:
        return (total + (1 << (shift - 1))) >> shift
    return (total + (1 << (shift - 1)) - 1) >> shift


def normalize(total, shift):
    """Shift right, round half away from zero, saturate to 16 bits."""
    return min(max(rounded(total, shift), -32768), 32767)


def clipped(total, shift, exact=True):
    """True when the normalizer saturates the sum, as STATUS.saturated counts it.

    From release 1.6 a coefficient is saturated exactly when its rounded value
    leaves -32,768 to 32,767. A result of exactly 32,767 or -32,768 is not
    clipped, so a shifted sum of -32,769 that rounds up to -32,768 is not
    either.

    With exact false the rule of release 1.5 is given, which tests the range
    on the sum shifted right before the rounding increment, and at 32,767 once
    more with it. It takes that -32,769 as below the range.
    """
    if exact:
        return not -32768 <= rounded(total, shift) <= 32767
    return (int(total) >> shift) < -32768 or rounded(total, shift) > 32767


def coefficients(codes, samples, victim, shift):
    """Normalized coefficients, indexed [response][tap]."""
    totals = sums(codes, samples, victim)
    result = np.zeros((PAIRS, TAPS), dtype=np.int64)
    for response in range(PAIRS):
        pair = disturber(victim, response)
        for tap in range(TAPS):
            result[response][tap] = normalize(totals[pair][tap], shift)
    return result


def clips(codes, samples, victim, shift, exact=True):
    """Clipped coefficients as 0 or 1, indexed [response][tap]."""
    totals = sums(codes, samples, victim)
    result = np.zeros((PAIRS, TAPS), dtype=np.int64)
    for response in range(PAIRS):
        pair = disturber(victim, response)
        for tap in range(TAPS):
            result[response][tap] = int(clipped(totals[pair][tap], shift, exact))
    return result


def saturated(codes, samples, victim, shift, exact=True):
    """STATUS.saturated after an identification of one victim."""
    return int(np.any(clips(codes, samples, victim, shift, exact)))


# ----------------------------------------------------------------------------
# Coefficient SRAM and seed link
# ----------------------------------------------------------------------------
def coef_words(coefs):
    """SRAM word 64r + t/4 holds taps t to t+3 of response r, lowest in 15:0."""
    words = []
    for address in range(WORDS):
        response = address // (TAPS // 4)
        tap = 4 * (address % (TAPS // 4))
        word = 0
        for lane in range(4):
            word |= (int(coefs[response][tap + lane]) & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def pack_seed(last, pair, response, tap, data):
    return (last << 76) | (pair << 74) | (response << 72) | (tap << 64) | data


def unpack_seed(beat):
    return {
        "last": (beat >> 76) & 1,
        "pair": (beat >> 74) & 3,
        "resp": (beat >> 72) & 3,
        "tap": (beat >> 64) & 0xFF,
        "data": beat & ((1 << 64) - 1),
    }


def identification_order():
    """Pass q covers response q div 4 and taps LANES (q mod 4) onward, taps descending.

    Taps above 255 are computed by the last pass of a response but not sent.
    Yields the response, the first tap and the last flag of every beat.
    """
    for number in range(PASSES):
        response = number // 4
        base = LANES * (number % 4)
        for tap in range(base + LANES - 4, base - 1, -4):
            if tap >= TAPS:
                continue
            yield response, tap, int(number == PASSES - 1 and tap == base)


def identification_beats(words, victim):
    beats = []
    for response, tap, last in identification_order():
        address = response * (TAPS // 4) + tap // 4
        beats.append(pack_seed(last, victim, response, tap, words[address]))
    return beats


def identification_clips(clip_flags):
    """1 for every beat of an identification that carries a clipped coefficient."""
    return [int(any(clip_flags[response][tap:tap + 4])) for response, tap, _ in identification_order()]


def replay_beats(words, victim):
    beats = []
    for address in range(WORDS):
        response = address // (TAPS // 4)
        tap = 4 * (address % (TAPS // 4))
        last = int(address == WORDS - 1)
        beats.append(pack_seed(last, victim, response, tap, words[address]))
    return beats


def window_read(words_by_victim, address):
    """Data of a coefficient window read, or None for an address outside it."""
    if address & 3 or not WINDOW_BASE <= address < 2 * WINDOW_BASE:
        return None
    victim = (address >> 11) & 3
    word = words_by_victim[victim][(address >> 3) & 0xFF]
    if (address >> 2) & 1:
        return (word >> 32) & 0xFFFFFFFF
    return word & 0xFFFFFFFF


def window_words(words):
    """The 512 window reads of one victim, in address order."""
    result = []
    for word in words:
        result.append(word & 0xFFFFFFFF)
        result.append((word >> 32) & 0xFFFFFFFF)
    return result


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the xei block.")
    parser.add_argument("what", choices=["sums", "coefs", "words", "seeds", "replay", "window", "saturated"])
    parser.add_argument("capture", help="capture file, 2,048 hex beats")
    parser.add_argument("victim", type=int, choices=range(PAIRS))
    parser.add_argument("--shift", type=int, default=0, choices=range(16))
    parser.add_argument("--address", type=lambda text: int(text, 0), help="window byte address")
    parser.add_argument("--release", default="1.6", choices=["1.5", "1.6"],
                        help="release whose STATUS.saturated rule is given")
    arguments = parser.parse_args(argv)

    codes, samples = read_capture(arguments.capture)
    victim = arguments.victim

    if arguments.what == "sums":
        totals = sums(codes, samples, victim)
        for response in range(PAIRS):
            pair = disturber(victim, response)
            for tap in range(TAPS):
                print(f"{response} {tap:3d} {totals[pair][tap]:11d}")
        return 0

    if arguments.what == "saturated":
        print(saturated(codes, samples, victim, arguments.shift, arguments.release != "1.5"))
        return 0

    coefs = coefficients(codes, samples, victim, arguments.shift)
    if arguments.what == "coefs":
        for response in range(PAIRS):
            for tap in range(TAPS):
                print(f"{response} {tap:3d} {coefs[response][tap]:6d}")
        return 0

    words = coef_words(coefs)
    if arguments.what == "words":
        for word in words:
            print(f"{word:016x}")
    elif arguments.what in ("seeds", "replay"):
        build = identification_beats if arguments.what == "seeds" else replay_beats
        for beat in build(words, victim):
            fields = unpack_seed(beat)
            print(f"{fields['last']} {fields['pair']} {fields['resp']} {fields['tap']:3d} {fields['data']:016x}")
    else:
        if arguments.address is None:
            parser.error("window needs --address")
        images = [[0] * WORDS for _ in range(PAIRS)]
        images[victim] = words
        data = window_read(images, arguments.address)
        print("SLVERR" if data is None else f"{data:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
