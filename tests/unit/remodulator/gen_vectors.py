#!/usr/bin/env python3
# Remodulator test vectors

import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bokaro_model import LEVELS, SCALE, complex_multiply, map_point, pack_complex, remodulate  # noqa: E402

MODES = ("random", "scale", "extremes", "saturate")
EXTREME_TAPS = (-32768, -32767, 32767, 0)
MAX_SUM = 4 * 2 * 32768 * 15

# Classes of an output part, by its rounded value before the clamp or by the low 14 bits of S x sum
BOUNDARY_CLASSES = {
    "clamp_high": (32769, None),
    "over_high": (32768, 32768),
    "max": (32767, 32767),
    "min": (-32768, -32768),
    "under_low": (-32769, -32769),
    "clamp_low": (None, -32770),
}
TIE_CLASSES = ("tie_pos", "tie_neg", "below_pos", "below_neg")
CLASSES = tuple(BOUNDARY_CLASSES) + TIE_CLASSES


def random_taps(rng, kind):
    if kind == "full":
        corners = [-32768, -32767, 0, 32767]
        return [(rng.choice(corners + [rng.randint(-32768, 32767)]),
                 rng.choice(corners + [rng.randint(-32768, 32767)])) for _ in range(4)]
    if kind == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    if kind == "tiny":
        return [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(4)]
    if kind == "small":
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(4)]
    if kind == "walk":
        taps = [[0, 0] for _ in range(4)]
        bit = rng.randint(0, 15)
        value = -32768 if bit == 15 else rng.choice([-1, 1]) << bit
        taps[rng.randint(0, 3)][rng.randint(0, 1)] = value
        return [tuple(tap) for tap in taps]
    main = (rng.randint(12000, 20000), rng.randint(-4000, 4000))
    return [main] + [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(3)]


def level(modulation, index):
    return 2 * (index & (LEVELS[modulation] - 1)) - (LEVELS[modulation] - 1)


def index_of(modulation, value):
    return (value + LEVELS[modulation] - 1) // 2


def point_word(rng, modulation, index_i, index_q):
    # Fill the index bits above the modulation's levels, which must be ignored
    index_i |= rng.randrange(16) & -LEVELS[modulation]
    index_q |= rng.randrange(16) & -LEVELS[modulation]
    return (index_q & 0xF) << 28 | (index_i & 0xF) << 24 | rng.getrandbits(24)


def accumulate(taps, modulation, words):
    decided = [map_point(modulation, word >> 24) for word in words]
    sums = []
    for n in range(len(decided)):
        acc = [0, 0]
        for m, tap in enumerate(taps):
            if n - m >= 0:
                product = complex_multiply(tap, decided[n - m])
                acc[0] += product[0]
                acc[1] += product[1]
        sums.append(tuple(acc))
    return sums


# Take the largest power of two in S, since S x sum steps by it in the low bits
# The residue just under a tie is then 2^13 - 1 for QPSK and 16-QAM, 2^13 - 16 for 64-QAM and 2^13 - 4 for 256-QAM.
def low_step(modulation):
    return SCALE[modulation] & -SCALE[modulation]


def classify(modulation, acc):
    rebuilt = (acc + (1 << 13)) >> 14
    found = [name for name, (low, high) in BOUNDARY_CLASSES.items()
             if (low is None or rebuilt >= low) and (high is None or rebuilt <= high)]
    if -32768 <= rebuilt <= 32767 and acc != 0:
        sign = "pos" if acc > 0 else "neg"
        residue = acc % (1 << 14)
        if residue == 1 << 13:
            found.append("tie_" + sign)
        if residue == (1 << 13) - low_step(modulation):
            found.append("below_" + sign)
    return found


class Tally:
    def __init__(self):
        self.classes = {}
        self.lowest = {}
        self.highest = {}
        self.small = {}
        self.symbols = [0] * 4

    def add(self, modulation, sums):
        self.symbols[modulation] += len(sums)
        for acc in sums:
            for part, value in zip("IQ", acc):
                for name in classify(modulation, value):
                    key = (modulation, part, name)
                    self.classes[key] = self.classes.get(key, 0) + 1
                sum_value = value // SCALE[modulation]
                key = (modulation, part)
                self.lowest[key] = min(self.lowest.get(key, 0), sum_value)
                self.highest[key] = max(self.highest.get(key, 0), sum_value)
                if value != 0 and abs((value + (1 << 13)) >> 14) <= 2:
                    self.small[key] = self.small.get(key, 0) + 1

    def report(self):
        for modulation in range(4):
            print(f"  modulation {modulation} (S {SCALE[modulation]}): {self.symbols[modulation]} symbols")
            for part in "IQ":
                counts = " ".join(f"{name} {self.classes.get((modulation, part, name), 0)}" for name in CLASSES)
                print(f"    {part}: sums {self.lowest.get((modulation, part), 0)} to "
                      f"{self.highest.get((modulation, part), 0)}, "
                      f"small {self.small.get((modulation, part), 0)}, {counts}")


# Bursts of every modulation in turn, over tap sizes from tiny to full scale
def scale_bursts(rng, count):
    kinds = ["tiny", "small", "channel", "random", "full", "walk", "walk", "walk"]
    for modulation in range(4):
        for number in range(count):
            kind = kinds[number % len(kinds)]
            length = rng.choice([1, 2, 3, 4, rng.randint(5, 24), rng.randint(24, 64)])
            words = [rng.getrandbits(32) for _ in range(length)]
            yield modulation, random_taps(rng, kind), words


def de_bruijn(alphabet, order):
    sequence = []
    digits = [0] * alphabet * order

    def extend(position, period):
        if position > order:
            if order % period == 0:
                sequence.extend(digits[1:period + 1])
            return
        digits[position] = digits[position - period]
        extend(position + 1, period)
        for digit in range(digits[position - period] + 1, alphabet):
            digits[position] = digit
            extend(position + 1, position)

    extend(1, 1)
    return sequence + sequence[:order - 1]


# Every window of four extreme points, against extreme taps on every position
def extreme_bursts(rng):
    corners = list(itertools.product([0, 1], repeat=2))
    windows = de_bruijn(4, 4)
    pairs = list(itertools.product(EXTREME_TAPS, repeat=2))
    tap_sets = [[pairs[(number + 5 * m) % 16] for m in range(4)] for number in range(16)]
    tap_sets += [[pair] * 4 for pair in pairs]
    for modulation in range(4):
        top = LEVELS[modulation] - 1
        for taps in tap_sets:
            words = [point_word(rng, modulation, top * corners[symbol][0], top * corners[symbol][1])
                     for symbol in windows]
            yield modulation, taps, words


def target_range(modulation, name):
    scale = SCALE[modulation]
    if name in BOUNDARY_CLASSES:
        low, high = BOUNDARY_CLASSES[name]
        acc_low = -MAX_SUM * scale if low is None else (low << 14) - (1 << 13)
        acc_high = MAX_SUM * scale if high is None else (high << 14) + (1 << 13) - 1
    elif name.endswith("pos"):
        acc_low, acc_high = 1, (32767 << 14) + (1 << 13) - 1
    else:
        acc_low, acc_high = (-32768 << 14) - (1 << 13), -1
    return -(-acc_low // scale), acc_high // scale


def solve_tap(rng, modulation, name, rest, coefficient):
    low, high = target_range(modulation, name)
    if coefficient > 0:
        tap_low, tap_high = -(-(low - rest) // coefficient), (high - rest) // coefficient
    else:
        tap_low, tap_high = -(-(rest - high) // -coefficient), (rest - low) // -coefficient
    tap_low, tap_high = max(-32768, tap_low), min(32767, tap_high)
    if tap_low > tap_high:
        return None
    if name in BOUNDARY_CLASSES:
        return rng.randint(tap_low, tap_high)

    # Solve on the sum's residue, because S * sum = target (mod 2^14) holds when the sum is
    # target / g times the inverse of the odd S / g, modulo 2^14 / g
    step = low_step(modulation)
    modulus = (1 << 14) // step
    target = (1 << 13) if name.startswith("tie") else (1 << 13) - step
    residue = (target // step) * pow(SCALE[modulation] // step, -1, modulus) % modulus
    base = (residue - rest) * pow(coefficient, -1, modulus) % modulus
    first = tap_low + (base - tap_low) % modulus
    if first > tap_high:
        return None
    return first + modulus * rng.randint(0, (tap_high - first) // modulus)


# Search the taps and levels for one output of a class and build a short burst around it
def search_burst(rng, modulation, part, name):
    positive = name in ("clamp_high", "over_high", "max") or name.endswith("pos")
    for attempt in range(1, 5001):
        position = rng.randint(0, 5)
        window = [(level(modulation, rng.randrange(16)), level(modulation, rng.randrange(16)))
                  for _ in range(position + 1)]
        coefficients = []
        for m in range(4):
            if position - m < 0:
                coefficients += [0, 0]
                continue
            level_i, level_q = window[position - m]
            coefficients += [level_i, -level_q] if part == "I" else [level_q, level_i]
        style = rng.choice(["toward", "random", "small"])
        values = []
        for coefficient in coefficients:
            if style == "toward":
                magnitude = rng.randint(8192, 32767)
                values.append(magnitude if (coefficient > 0) == positive else -magnitude)
            elif style == "random":
                values.append(rng.randint(-32768, 32767))
            else:
                values.append(rng.randint(-2048, 2048))
        free = rng.choice([k for k, coefficient in enumerate(coefficients) if coefficient])
        rest = sum(value * coefficient for value, coefficient in zip(values, coefficients)) \
            - values[free] * coefficients[free]
        tap = solve_tap(rng, modulation, name, rest, coefficients[free])
        if tap is None:
            continue
        values[free] = tap
        taps = [(values[2 * m], values[2 * m + 1]) for m in range(4)]
        words = [point_word(rng, modulation, index_of(modulation, i), index_of(modulation, q)) for i, q in window]
        words += [rng.getrandbits(32) for _ in range(rng.randint(0, 3))]
        acc = accumulate(taps, modulation, words)[position]["IQ".index(part)]
        if name in classify(modulation, acc):
            return attempt, taps, words
    return 5000, None, None


def saturate_bursts(rng, count, tally):
    for modulation in range(4):
        for part in "IQ":
            for name in CLASSES:
                tries = 0
                for _ in range(count):
                    attempts, taps, words = search_burst(rng, modulation, part, name)
                    tries += attempts
                    if taps is not None:
                        tally[(modulation, part, name)] = tally.get((modulation, part, name), 0) + 1
                        yield modulation, taps, words
                print(f"  search modulation {modulation} {part} {name}: "
                      f"{tally.get((modulation, part, name), 0)} of {count} in {tries} tries")


def random_bursts(rng, count):
    for number in range(count):
        length = rng.choice([1, 2, 3, 4, 5, rng.randint(6, 64), rng.randint(64, 200)])
        if number % 60 == 11:
            length = 512
        modulation = rng.randint(0, 3)
        taps = random_taps(rng, rng.choice(["full", "random", "channel"]))
        words = [rng.getrandbits(32) for _ in range(length)]
        yield modulation, taps, words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=300)
    parser.add_argument("--mode", default="random", help="comma-separated list of " + ", ".join(MODES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    modes = args.mode.split(",")
    if not set(modes) <= set(MODES):
        parser.error(f"unknown mode in {args.mode}")

    found = {}
    sources = []
    for mode in modes:
        if mode == "random":
            sources.append(random_bursts(rng, args.bursts))
        elif mode == "scale":
            sources.append(scale_bursts(rng, args.bursts))
        elif mode == "extremes":
            sources.append(extreme_bursts(rng))
        else:
            sources.append(saturate_bursts(rng, args.bursts, found))

    # Expect the model's output, and tally each sum by class
    tally = Tally()
    stimulus = []
    taps_words = []
    expected = []
    for modulation, taps, words in itertools.chain(*sources):
        rhat = remodulate(taps, modulation, words)
        sums = accumulate(taps, modulation, words)
        for sample, acc in zip(rhat, sums):
            assert sample == tuple(max(-32768, min(32767, (value + (1 << 13)) >> 14)) for value in acc)
        tally.add(modulation, sums)

        tap_word = 0
        for m, tap in enumerate(taps):
            tap_word |= pack_complex(*tap) << (32 * m)
        taps_words.append(tap_word)
        for n, (word, sample) in enumerate(zip(words, rhat)):
            stimulus.append((n == 0) << 35 | modulation << 32 | word)
            expected.append((word & 0xFFFFFF) << 32 | pack_complex(*sample))

    with open(os.path.join(args.out, "stimulus.hex"), "w") as file:
        file.writelines(f"{value:09x}\n" for value in stimulus)
    with open(os.path.join(args.out, "taps.hex"), "w") as file:
        file.writelines(f"{value:032x}\n" for value in taps_words)
    with open(os.path.join(args.out, "expected.hex"), "w") as file:
        file.writelines(f"{value:014x}\n" for value in expected)
    with open(os.path.join(args.out, "counts.hex"), "w") as file:
        file.write(f"{len(stimulus):08x}\n{len(taps_words):08x}\n")
    print(f"remodulator vectors: {', '.join(modes)}, {len(taps_words)} bursts, {len(stimulus)} symbols")
    tally.report()

    # Fail on a class that the chosen modes must reach but did not
    missing = []
    for modulation, part in itertools.product(range(4), "IQ"):
        key = (modulation, part)
        if "saturate" in modes:
            missing += [f"modulation {modulation} {part} {name}" for name in CLASSES
                        if not found.get((modulation, part, name))]
        largest = 8 * 32768 * (LEVELS[modulation] - 1)
        if "extremes" in modes and (tally.lowest.get(key) != -largest or tally.highest.get(key) != largest):
            missing.append(f"modulation {modulation} {part} sums of -{largest} and {largest}")
        if "scale" in modes and not (tally.small.get(key) and tally.classes.get((modulation, part, "clamp_high"))
                                     and tally.classes.get((modulation, part, "clamp_low"))):
            missing.append(f"modulation {modulation} {part} small and clamped sums")
    for line in missing:
        print(f"  missing: {line}")
    if missing:
        print("remodulator vectors: required cases missing")
        sys.exit(1)


if __name__ == "__main__":
    main()
