#!/usr/bin/env python3
# Remodulator test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bokaro_model import pack_complex, remodulate  # noqa: E402


def random_taps(rng, kind):
    if kind == "full":
        corners = [-32768, -32767, 0, 32767]
        return [(rng.choice(corners + [rng.randint(-32768, 32767)]),
                 rng.choice(corners + [rng.randint(-32768, 32767)])) for _ in range(4)]
    if kind == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    main = (rng.randint(12000, 20000), rng.randint(-4000, 4000))
    return [main] + [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(3)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    stimulus = []
    taps_words = []
    expected = []
    for number in range(args.bursts):
        length = rng.choice([1, 2, 3, 4, 5, rng.randint(6, 64), rng.randint(64, 200)])
        if number % 60 == 11:
            length = 512
        modulation = rng.randint(0, 3)
        taps = random_taps(rng, rng.choice(["full", "random", "channel"]))

        # Upper index bits beyond the modulation's levels must be ignored
        words = [rng.getrandbits(32) for _ in range(length)]
        rhat = remodulate(taps, modulation, words)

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
    print(f"remodulator vectors: {len(taps_words)} bursts, {len(stimulus)} symbols")


if __name__ == "__main__":
    main()
